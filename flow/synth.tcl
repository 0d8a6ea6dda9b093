# Fluting-DFE synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Unpacked arrays become flip-flops here, one word at a time, so that each
# register keeps the name of the array element that it holds. Left to the
# memory passes of coarse synthesis, the two parts of an array written from
# two generate blocks became one wide word, whose bits took the first part's
# name: the sign-off comparison with the RTL then paired registers by those
# names and found 4,413 of 12,425 different in run 8.
yosys proc
memory_collect
memory_map
opt_clean

# Keep the larger modules apart, so that every cell keeps its unit's name
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)

# Coarse and fine synthesis
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Name each register after the signal it drives
renames -wire
opt -purge

# Latches
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates
# The test enable is tied low here and taken to scan_en when scan is inserted.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flip-flops from the first threshold voltage only
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt
setundef -zero

# Gates at the slow corner
set liberty {}
foreach lib $::env(LIB_FILES) {
    lappend liberty -liberty $lib
}
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
set gates_dont_use $dont_use
foreach cell $::env(SYNTH_DONT_USE) {
    lappend gates_dont_use -dont_use $cell
}
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty {*}$gates_dont_use \
    -constr $::env(OBJECTS_DIR)/abc.constr -D $period
splitnets
opt_clean -purge

# Cell count by unit
tee -o $::env(REPORTS_DIR)/synth_units.txt stat {*}$liberty

# Flatten with each cell named after its unit
renames -enumerate -pattern cell_% t:*
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Ties and port buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
