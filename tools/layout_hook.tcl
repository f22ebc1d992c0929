# ====================================================================
# layout_hook.tcl    Router settings read by every layout stage
# ====================================================================

# Repairs would also buffer nets against crosstalk, which no limit of
# the block asks for. On a large block that took thousands of buffers
# and overflowed global routing, so those cures are off.
set_signoff_parts -noise_cures 0

# The clock trunk, known by its non-default rule, is held to M6 and M7;
# the tree below the tap takes the flow's clock layers
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        set_net_routing -layers M6-M7 [get_nets [$net getName]]
    }
}
