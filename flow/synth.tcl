# RXFE synthesis: flat, mapped at the slow corner, with clock gates inserted ahead of flip-flop mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis, with fast carry chains for the adders
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Registers that share an enable get one clock gate. Its test enable is tied to scan_en, so that every
# register sees the shift clock.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL) n:*clockgate* %i] {
  connect -port [lindex [split $gate /] end] SCE scan_en
}
yosys cd ..

# Both mapping steps use the slow corner, at which the design signs off.
set slow_lib [lindex $::env(SLOW_LIB_FILES) 0]
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_area.script -liberty $slow_lib {*}$dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
