set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set final $build/final

read_db $::env(FINISH_INPUT)
set block [ord::get_db_block]

# fill
# Plain fillers only, because decap cells carry M1 shapes that can come too
# close to wires that are already routed. Each Vt has its own, so that a gap
# takes the implant of the cells beside it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement

# every site of every row must be taken
set spans {}
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  dict lappend spans [$cell yMin] [list [$cell xMin] [$cell xMax]]
}
set empty 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken 0
  if {[dict exists $spans [$box yMin]]} {
    foreach span [dict get $spans [$box yMin]] {
      lassign $span left right
      set overlap [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
      if {$overlap > 0} {
        incr taken $overlap
      }
    }
  }
  if {$taken < [$box dx]} {
    incr empty
    puts "row [$row getName] has [expr {([$box dx] - $taken) / [[$row getSite] getWidth]}] empty sites"
  }
}
if {$empty > 0} {
  error "$empty rows are not filled"
}

global_connect

# Verilog gives nets and instances one name space, so a net named like an
# instance (the SRAM clock buffers of earlier clock trees) is renamed before
# the netlists are written.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    $net rename "[$net getName]_net"
  }
}

# database and layout
write_db $::env(FINISH_OUTPUT)
file mkdir $final
write_db $final/band_detector.odb
write_def $final/band_detector.def

# The technology file names its LEFs relative to the DEF's folder, so it is
# written into the final folder, or the GDS loses its vias with only warnings.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $final/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $final

# The fakeram macros have no layout, so they stay empty cells.
set gds_files [list $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fakeram_256x(64|128)}
exec -ignorestderr klayout -zz -rd design_name=band_detector \
  -rd in_def=$final/band_detector.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd layer_map= -rd out_file=$final/band_detector.gds \
  -rd tech_file=$final/klayout.lyt -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout

# parasitics for the ECO round
# Extraction drops the router's patches from memory, so it runs only after
# the database and the DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(FINISH_OUTPUT)].spef
