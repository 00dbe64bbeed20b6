#!/bin/bash
# Port traces of hand-built mutants against the unchanged design.
#
# usage: scripts/mutants/traces.sh OUT MUTANT...
#
# Each MUTANT is the number of a mutant of sign-off's draw (mutants.csv),
# built here by hand into a copy of rtl/. The bench is copied with one
# addition: every rising edge of core_clk prints the m_mv outputs and every
# rising edge of ring_clk prints the ring outputs, valid or not. All twelve
# runs are made on the unchanged design and on each mutant, and the printed
# port values are compared cycle by cycle. scan_out is tied low in the RTL and
# is not printed.
#
# Mutant 7 acts only through the clock gates' test enable, so its runs and
# those of the design it is compared with hold test_mode high. The three
# reset runs stop with an error in that mode, on both designs alike, because
# test_mode takes the resets straight from the pins and the bench's timing
# model expects the synchronizers' delay.
#
# The script prints one line per mutant and run, "same" or "DIFFERS" with the
# first differing line, and "MUTANT n: no port difference in any run" or
# "MUTANT n: ports differ". It exits 0 whatever the outcome; a missing build
# or a run without printed ports is an error (exit 2).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
shift
[ $# -gt 0 ] || { echo "usage: $0 OUT MUTANT..."; exit 2; }
runs="workload partial idle ring bands tracker override errors gaps core_reset ring_reset both_resets"
jobs=${TRACE_JOBS:-2}
period=${PERIOD_NS:-1}

mkdir -p "$out"
out=$(cd "$out" && pwd)

# one statement each, checked to have matched
mutate() {
  local number=$1 dir=$2
  case $number in
    5)  # band_tracker: update_pending inverted in 'update_pending && search_busy'
        sed -i 's/(update_pending \&\& search_busy)/(!update_pending \&\& search_busy)/' $dir/band_tracker.sv
        grep -q '(!update_pending && search_busy)' $dir/band_tracker.sv ;;
    7)  # clock_control: the profile root gate's test enable stuck at 0
        perl -0pi -e "s/(clock_gate u_gate_profile \(.*?\.test_enable \()test_enable\)/\${1}1'b0)/s" $dir/clock_control.sv
        grep -q ".test_enable (1'b0)" $dir/clock_control.sv ;;
    12) # edge_unit: beat_valid stuck at 0 (caught by sign-off's runs)
        sed -i 's/assign beat_valid = stage6_valid \& stage6_flags.keep;/assign beat_valid = 1'"'"'b0;/' $dir/edge_unit.sv
        grep -q "assign beat_valid = 1'b0;" $dir/edge_unit.sv ;;
    18) # sad_search: slot 3's SRAM write enable stuck at 1
        sed -i 's/\.write_enable (sram_write),/.write_enable (profile == 3 ? 1'"'"'b1 : sram_write),/' $dir/sad_search.sv
        grep -q "profile == 3 ? 1'b1" $dir/sad_search.sv ;;
    26) # vector_override: bit 0 of the settle register's next value inverted
        perl -0pi -e 's/else if \(derive_enable\)\n      settle <= \{settle\[1:0\], table_update\};/else\n      settle <= derive_enable ? {settle[1:0], !table_update} : {settle[2:1], !settle[0]};/' $dir/vector_override.sv
        grep -q 'settle\[2:1\], !settle\[0\]' $dir/vector_override.sv ;;
    29) # band_finder: 'slot_found[slot] | held_keep[slot]' stuck at 1 in slot_kept
        sed -i 's/(slot_found\[slot\] | held_keep\[slot\])/1'"'"'b1/' $dir/band_finder.sv
        grep -q "!table_disabled & 1'b1" $dir/band_finder.sv ;;
    *)  echo "no hand build for mutant $number"; exit 2 ;;
  esac
}

# bench copy with the port prints; test_mode high in the 'test' copy
bench_copy() {
  local dir=$1 test_mode=$2
  rm -rf $dir && mkdir -p $dir
  cp -r $root/tb $root/model $root/design.json $dir/
  python3 - $dir/tb/band_detector_tb.sv $test_mode <<'EOF'
import sys
path, test_mode = sys.argv[1], sys.argv[2]
text = open(path).read()
anchor = "  // core clock at the period given"
prints = ('  always @(posedge core_clk) $display("PORTS core %0t %h %b %b %b", $time, '
          'm_mv_tdata, m_mv_tvalid, m_mv_tuser, m_mv_tlast);\n'
          '  always @(posedge ring_clk) $display("PORTS ring %0t %h %b", $time, '
          'ring_out_data, ring_out_valid);\n\n')
if text.count(anchor) != 1:
    sys.exit("bench anchor not found once")
text = text.replace(anchor, prints + anchor)
if test_mode == "1":
    tied = ".test_mode      (1'b0)"
    if text.count(tied) != 1:
        sys.exit("test_mode tie not found once")
    text = text.replace(tied, ".test_mode      (1'b1)")
open(path, "w").write(text)
EOF
}

build_and_run() {
  local name=$1 rtl=$2 bench=$3
  local build=$out/$name
  mkdir -p $build
  make -s -f $bench/tb/tb.mk build ROOT=$bench BUILD=$build RTL_DIR=$rtl BUILD_JOBS=$jobs \
    || { echo "build of $name failed, see $build/build.log"; exit 2; }
  for run in $runs; do
    (cd $bench && timeout 600 $build/obj/Vband_detector_tb +test=$run +period_ns=$period > $build/run.$run.log 2>&1) || true
    grep '^PORTS ' $build/run.$run.log > $build/ports.$run.txt || true
    [ -s $build/ports.$run.txt ] || { echo "run $run of $name printed no ports"; exit 2; }
  done
}

bench_copy $out/bench_func 0
bench_copy $out/bench_test 1

need_func=0
need_test=0
for number in "$@"; do
  if [ "$number" = 7 ]; then need_test=1; else need_func=1; fi
done
[ $need_func = 1 ] && build_and_run design_func $root/rtl $out/bench_func
[ $need_test = 1 ] && build_and_run design_test $root/rtl $out/bench_test

for number in "$@"; do
  rtl=$out/rtl_$number
  rm -rf $rtl && cp -r $root/rtl $rtl
  mutate $number $rtl
  if [ "$number" = 7 ]; then bench=$out/bench_test; base=design_test; else bench=$out/bench_func; base=design_func; fi
  build_and_run mutant_$number $rtl $bench
  differs=0
  for run in $runs; do
    first=$(diff $out/$base/ports.$run.txt $out/mutant_$number/ports.$run.txt | sed -n 2p || true)
    if [ -z "$first" ]; then
      echo "mutant $number $run same"
    else
      echo "mutant $number $run DIFFERS: $first"
      differs=1
    fi
  done
  if [ $differs = 0 ]; then
    echo "MUTANT $number: no port difference in any run"
  else
    echo "MUTANT $number: ports differ"
  fi
done
