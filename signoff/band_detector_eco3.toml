include = "signoff/band_detector_eco3.limits.toml"
# Survivor 7's set-aside analysis stopped at its limit in every draw (pdr at
# frame 2 to 8 after 15 s of CPU), so every time-out is raised twentyfold.
# With 20 and with 100 the analysis still ran under the same 15 s CPU limit
# (runs/mutant-patience.rst).
patience = 20
# the triply patched copy, written by make eco3-src
design = "build/eco3/design.json"

[files]
synth = "build/eco3/flow/synth/band_detector.v"
odb = "build/eco3/flow/final/band_detector.odb"
gds = "build/eco3/flow/final/band_detector.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# synthesis names the wanted toggle after the synchronizer input that it
# drives (u_wanted_sync.async_in), hence the wider pattern
[[crossing]]
scheme = "synchroniser"
from = ["*config_sync.request", "*config_sync.acknowledge", "*config_sync*wanted*",
        "*status_sync.request", "*status_sync.acknowledge", "*status_sync*wanted*"]
reason = "request, acknowledge and wanted toggles of the configuration and status transfers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*config_sync.held_config", "*status_sync.held_status"]
reason = "the held configuration and status snapshot stay still until the other side acknowledges, and are taken only when the synchronized request changes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins are asserted asynchronously and released through reset_synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the synchronous resets from the pins and holds them during shift"

[[allow]]
what = "unread_input"
names = ["s_video_tdata[0]", "s_video_tdata[1]", "s_video_tdata[10]", "s_video_tdata[11]",
         "s_video_tdata[12]", "s_video_tdata[13]", "s_video_tdata[14]", "s_video_tdata[15]",
         "s_video_tdata[16]", "s_video_tdata[17]", "s_video_tdata[26]", "s_video_tdata[27]",
         "s_video_tdata[28]", "s_video_tdata[29]", "s_video_tdata[30]", "s_video_tdata[31]"]
reason = "gradients use only the 8 upper bits of each 10-bit sample, tdata[9:2] and [25:18]"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement, and scan_out is tied low in the RTL until then"

[[coverage.exclude]]
module = "sad_search"
text = ["else if (second_read)"]
reason = "with 64 lanes HEAD_FIRST is 0, so the second read always sets read_head and takes the head branch above"

[[coverage.exclude]]
module = "edge_unit"
text = ["assign next_column = (&column) ? column : column + 12'd1;"]
reason = "the beat count holds at 4,095 only in a line of more than 4,095 beats, which the video stream does not allow"

[[coverage.exclude]]
module = "reset_synchronizer"
text = ["assign sync_rst_n = test_mode ? async_rst_n : stage2;"]
reason = "test_mode is high only in scan test and is held low in functional mode, where the reset always comes from the second stage"

[power]
workload = "test=workload"

# release 1.2's final database, copied by make eco3-start
[frozen]
start = "build/eco3/start/band_detector.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco1_count_gate"]
reason = "the ECO moves the hold gate's count input to wake_tracker, which also holds staged, so release 1.1's NAND of the three count flops drives nothing and is removed"

# the ECO's own size, from the stage's final database. The rerouted nets are
# the four that the stage routes (wake_tracker, u_band_tracker/_0219_, _0279_
# and _0280_) and eco1_count_pending, the removed NAND's output, whose wires
# go with it
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5
