# ----------------------------------------------------------------------
# placed_timing.tcl
# Setup slack of every endpoint of the placed layout
# ----------------------------------------------------------------------

# Slow corner, the flow's functional constraints as written (scan_en at
# 0), wires estimated from placement. The clocks are ideal, since no tree
# stands yet.
source flow/libraries.tcl
read_db $::env(PLACE_DIR)/hdr_recon.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
estimate_parasitics -placement

set out $::env(PROBE_DIR)
file mkdir $out
report_worst_slack -max -digits 3
report_tns -digits 3

# ======================================================================
# One row an endpoint
# ======================================================================

# Rows as in sign-off's sta.tsv: slack in ns, endpoint, startpoint; ports
# as output setup.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set table [open $out/placed_timing.tsv w]
set roles {}
foreach end $ends {
    set endpoint [get_property $end endpoint]
    set name     [string map {\\ ""} [get_full_name $endpoint]]
    set start    [string map {\\ ""} [get_full_name [get_property $end startpoint]]]
    set slack    [expr {[get_property $end slack] / 1000.0}]
    set role     [$end check_role]
    if {[$end is_output_delay]} {
        set role "output setup"
    }
    dict incr roles $role
    set port [expr {$role eq "output setup"}]
    puts $table [format "slack\tmax\t%s\t%d\t%.6f\t%s\t%s" $role $port $slack $name $start]
}
close $table
dict for {role count} $roles {
    puts "placed timing: $count $role endpoints"
}
