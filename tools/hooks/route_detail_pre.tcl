# -----------------------------------------------------------------------------
# route_detail_pre.tcl : trunk nets held to the trunk layers
# -----------------------------------------------------------------------------

# The detailed router leaves the trunk layers for Metal4 where the guides
# alone bind it, so the trunk nets get the trunk layers as their own range.
set trunk_names {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::grade(trunk_rule)} {
        lappend trunk_names [$net getName]
    }
}
set_net_routing -layers [lindex $::grade(trunk_layers) 0]-[lindex $::grade(trunk_layers) end] $trunk_names
puts "route: [llength $trunk_names] trunk nets held to [join $::grade(trunk_layers) -]"
