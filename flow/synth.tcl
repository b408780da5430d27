# ============================================================================
# synth.tcl : Yosys synthesis with inferred clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Every module keeps its hierarchy, so that cells count by unit and the
# instance names carry the unit path.
synth -top $::env(DESIGN_NAME) -run :fine
keep_hierarchy
set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run coarse:fine {*}$synth_args

# Memories that stayed arrays must be small enough for flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# Port registers stay on the free clock and hold by a feedback mux, so that
# all of them hang on one balanced leaf level of the tree. They are found in
# a flattened copy, with each register tagged by the index of its module.
set top $::env(DESIGN_NAME)
set enabled {t:$_DFFE_* t:$_SDFFE_* t:$_SDFFCE_* t:$_DFFSRE_*}
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
set index 0
foreach module $modules {
  setattr -set rru_module $index {*}[lmap type $enabled {string cat $module / $type}]
  incr index
}

design -save hierarchy
setattr -mod -unset keep_hierarchy *
flatten
opt_clean
select -set enabled_regs {*}$enabled
set port_regs {}
# Flattening leaves each unit's port wire as an alias of the top port, so
# the cones start from the aliases (%a). They run through combinational
# cells only, which stops them at registers and at the SRAM macros, and the
# last step takes the registers that the cones load or are driven by.
set found [tee -q -s result.string \
  select -list i:* %a %coe* {%co1:+[D,E]} o:* %a %cie* {%ci1:+[Q]} %u @enabled_regs %i]
foreach cell [split [string trim $found] "\n"] {
  set name [lindex [split $cell /] end]
  set module [lindex $modules [rtlil::get_attr -uint $top $name rru_module]]
  if {[rtlil::has_attr $top $name hdlname]} {
    set name [lindex [rtlil::get_attr -string $top $name hdlname] end]
  }
  lappend port_regs $module/$name
}
design -load hierarchy

set report [open $::env(REPORTS_DIR)/synth_port_registers.txt w]
puts $report [join $port_regs "\n"]
close $report
if {[llength $port_regs]} {
  dffunmap -ce-only {*}$port_regs
}

# Wide enabled registers share one gate per enable. The test enable is tied
# low here and taken over by scan insertion.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat -top $::env(DESIGN_NAME) {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
