# Own static drop estimate, for comparing power grids on one placement
# Not a sign-off figure: the sign-off command judges the drop. This reads a
# saved layout, optionally rips up its grid and builds another from a grid
# script, gives every input an activity of 0.1 at the slow corner's views,
# and writes the voltage of every node of each rail, fed at the M9 pins.
# Environment: BUILD_DIR, PLATFORM_DIR, SDC_FILE (as for the flow), IR_ODB
# (layout), IR_OUT (folder), IR_PDN (grid script without its checks, optional).
source flow/setup.tcl
read_db $::env(IR_ODB)
load_wire_values
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(IR_PDN)]} {
  pdngen -ripup
  source $::env(IR_PDN)
}
set_power_activity -input -activity 0.1
file mkdir $::env(IR_OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.csv
}
