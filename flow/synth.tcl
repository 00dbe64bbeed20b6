source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

yosys proc

# Every register is kept as written, neither merged with an equal one nor
# recoded as a state machine, so that the RTL comparison pairs each flop by
# name. This also keeps apart the SAD search's copies of the new bin and lane
# controls for each group of eight lanes.
setattr -set keep 1 t:\$*dff*

# units stay modules, so that cells are counted and found by unit
foreach unit $::env(SYNTH_UNITS) {
  select -assert-min 1 "$unit\$*"
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# generic synthesis
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine -nofsm {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# full and half adder cells
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# clock gates from register enables
# a synchronous reset that overrides the enable is folded into the enable
# first, so those registers are gated too and the gate opens during reset
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_P??_ 01 -cell \$_DFFE_PP_ 01 \
  -cell \$_SDFF_???_ 01 -cell \$_SDFFCE_???P_ 01
opt_merge
opt_clean

# the SAD lanes load on every beat of a search and are left to their root gate
set gated *
foreach file $::env(CLOCK_GATE_EXCLUDE) {
  lappend gated a:src=*$file.sv:* %d
}
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS) {*}$gated

# flops keep their register names
splitnets
renames -wire t:*DFF*

# flops
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use_args

# mapped flops can no longer be merged, so the keep is lifted and unloaded
# register bits are removed
setattr -unset keep t:DFF*
opt

# logic
setundef -zero
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# the clock gates that the RTL instantiates take the flops' Vt
chtype -map ICGx4DC_ASAP7_75t_R ICGx4DC_ASAP7_75t_$::env(FLOP_VT)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
