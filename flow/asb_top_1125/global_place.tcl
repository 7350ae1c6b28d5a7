# Start of global placement with the pins, as released, with the migration
# unit's halves of the grade

source [file join $::env(ASB_TOP_FLOW) global_place.tcl]

# The migration pins stand on the north edge west of the staging macros, so
# the port side of the unit goes west with them: the input register, the
# input level and ready, the credit input, the output stage and the port
# reset. The leave side, from the slices' mo_ beats through the leave
# register to the output staging and the port register at its read pins,
# stays east of the macros, and the ports vote for the west.
set ::asb::east_parts {^u_mig_east_reset\.|^u_mig\.(g_leave|record_valid|mo_ready|free_request|u_leave|leave_valid|u_out_|u_port|mig_out_valid|port_stalled|staged_valid|out_level|credits|spent|error_credit|marker_pending|sent|record_step)}
set ::asb::west_parts {^(u_mig|u_mig_reset|u_migration_port_reset|u_mig_out_stage)\.}
set ::asb::migration_port_side 1
