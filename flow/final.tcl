# ------------------------------------------------------------------
# final.tcl   Final database, DEF, netlist and constraints
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/edit.tcl

read_db $::env(STAGE_IN)
read_corner_views
set ::clock_tree_built 1
read_constraints $::env(SDC)

check_legal final
check_supplies
if {![design_is_routed]} {
    utl::error FLW 70 "the design has unrouted nets"
}

set final_dir $::env(FINAL_DIR)

# Verilog keeps nets and instances in one name space, so a net that
# shares its name with an instance is renamed before the netlist is written.
utl::info FLW 72 "[rename_nets_apart] nets renamed apart from instances"

# ------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------

write_def     $final_dir/final.def
write_verilog $final_dir/final.v
write_verilog -include_pwr_gnd $final_dir/final_pg.v
foreach mode {func shift} {
    file copy -force $::env(PROJECT_DIR)/constraints/$mode.sdc $final_dir/final_$mode.sdc
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

tee -file $reports_dir/final_area.rpt -quiet {report_design_area}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr cells
    }
}
utl::info FLW 71 "$cells instances besides fill"

write_db $::env(STAGE_OUT)
