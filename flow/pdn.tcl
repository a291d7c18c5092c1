# Power grid
source [file dirname [info script]]/common.tcl
source $flow_dir/$level.tcl

load_design ss $build_dir/2_floorplan.odb
read_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/pdn_$level.tcl
pdngen
# A level may mend pdngen's shapes (pdn_osi_slice.tcl)
if {[info procs pdn_finish] ne ""} {
  pdn_finish
}
elapsed pdngen

check_supplies
elapsed checks

write_db $build_dir/3_pdn.odb
