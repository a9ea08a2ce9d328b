source [file join [file dirname [info script]] func.sdc]

# trip comparison
# TRIP_LIMIT reaches every die's comparison from the register file across the
# block, and the leaf gate of its flops runs late, so synthesis builds the
# comparison for a fraction of the period rather than as a ripple chain.
set_max_delay 2.0 -from [get_cells {u_reg_file.trip_limit*}] -to [get_cells {*trip_event*}]
