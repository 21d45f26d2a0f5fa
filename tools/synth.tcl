# Synthesis of one level at the slow corner
# Arguments: RTL files in design.json order. Environment: PLATFORM_DIR, SYNTH_DIR, SYNTH_TOP, SYNTH_SDC, SYNTH_VT,
# and for the top SYNTH_BLOCK (the hardened block's module) with SYNTH_BLOCK_LIB (its slow view).

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(SYNTH_DIR)
set_thread_count 8

# cell libraries, SS
# The first library sets the units (ps, fF), so the cells come before the macros, which are in ns and pF.
foreach vt $::env(SYNTH_VT) {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# macros, typical view only
read_liberty [list \
  $lib_dir/fakeram7_128x64.lib \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram7_256x256.lib]

# the hardened block, a black box timed by its slow view
# Without the view every path to and from the block is mapped untimed, so a missing view stops the run.
set blackbox {}
if {[info exists ::env(SYNTH_BLOCK)] && $::env(SYNTH_BLOCK) ne ""} {
  set blackbox [list -blackbox $::env(SYNTH_BLOCK)]
  if {![info exists ::env(SYNTH_BLOCK_LIB)] || ![file exists $::env(SYNTH_BLOCK_LIB)]} {
    error "synthesis: no slow view of $::env(SYNTH_BLOCK) (SYNTH_BLOCK_LIB)"
  }
  read_liberty $::env(SYNTH_BLOCK_LIB)
  puts "synthesis: block $::env(SYNTH_BLOCK) timed by $::env(SYNTH_BLOCK_LIB)"
}

# barred cells
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the layout can swap for an SDFH.
# The small xp and x1p cells are barred as in the platform, for pin access.
# The router's vias onto FAx1's pins break the deck's V1 corner spacing (V1.S.2), so the full adder is barred too.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7*}

# registers
# Registers keep their names and polarity, and constant or equal ones stay, so the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $::env(SYNTH_TOP) {*}$blackbox $argv
link_design

# The bank clock gates are instantiated cells. Keep them even where an enable is constant.
set_dont_touch [get_cells -hierarchical -quiet *u_icg]
# So is the ring reset synchroniser's test bypass.
set_dont_touch [get_cells -hierarchical -quiet {*u_bypass *u_bypass_inv}]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$::env(SYNTH_TOP).v
