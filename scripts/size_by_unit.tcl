source $::env(SCRIPTS_DIR)/synth_preamble.tcl
set script_dir [file dirname [file normalize [info script]]]
set work $::env(RESULTS_DIR)/size
file mkdir $work

# COARSE SYNTHESIS, FLAT
# The flow's own steps and settings. Flattening here keeps the scope of every cell, so that the units can be
# cut out again after the optimizations across their boundaries.
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)
yosys proc
flatten -scopename
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

# UNITS
# Each cell of the top module gets the unit that it came from as its submod attribute.
write_json $work/coarse.json
exec python3 $script_dir/size_by_unit.py label $work/coarse.json $work/labels.txt $work/units_map.json \
  > $work/labels.log
set labels_file [open $work/labels.txt]
foreach line [split [string trim [read $labels_file]] "\n"] {
  lassign [split $line "\t"] cell unit
  rtlil::set_attr -string $::env(DESIGN_NAME) $cell submod $unit
}
close $labels_file
design -save coarse

# MAPPING
# The rest of the flow's synthesis, with the ABC script given as a file
proc map_cells { abc_script log_file } {
  synth -top $::env(DESIGN_NAME) -run fine: {*}$::synth_args
  chformal -remove
  delete t:\$print
  renames -wire
  opt -purge
  techmap -map $::env(LATCH_MAP_FILE)
  dfflibmap {*}$::lib_args {*}$::lib_dont_use_args
  opt
  setundef -zero
  tee -q -o $log_file abc -script $abc_script {*}[lrange $::abc_args 2 end]
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
  check -assert -mapped
}

# The flow's ABC script with options added to its map command
proc write_abc_script { file_name options } {
  set script_file [open $::abc_script]
  set text [read $script_file]
  close $script_file
  if { ![regsub -line -all {^map } $text "map $options " text] } {
    error "size_by_unit: no map command in $::abc_script"
  }
  set script_file [open $file_name w]
  puts -nonewline $script_file $text
  close $script_file
}

# FLAT REFERENCE
# Mapped as the flow maps it. The mapper's verbose report gives the delay that it met over the whole block.
write_abc_script $work/abc_flat.script -v
map_cells $work/abc_flat.script $work/abc_flat.log
tee -q -o $::env(REPORTS_DIR)/size_flat_stat.json stat -json {*}$lib_args

set log_file [open $work/abc_flat.log]
set matches [regexp -all -inline {Area\s*:\s*Delay\s*=\s*([0-9.]+)} [read $log_file]]
close $log_file
if { [llength $matches] == 0 } {
  error "size_by_unit: no mapped delay in $work/abc_flat.log"
}
set block_delay [lindex $matches end]
puts "size_by_unit: block delay after mapping $block_delay"

# UNITS, MAPPED ONE BY ONE
# ABC maps each network against the required time of its own slowest path. A unit alone has a shorter one
# than the block, so it would come out faster and larger than in the flat run. Each unit is therefore mapped
# against the delay that the flat mapping met.
design -load coarse
submod
write_abc_script $work/abc_unit.script "-D $block_delay"
map_cells $work/abc_unit.script $work/abc_unit.log
tee -q -o $::env(REPORTS_DIR)/size_unit_stat.json stat -json {*}$lib_args
tee -o $::env(REPORTS_DIR)/size_unit_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
