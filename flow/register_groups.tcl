# Scheduled register groups, read by the ECO's schedule step (flow/eco_schedule.tcl) and by the schedule
# table (scripts/schedule_table.tcl).
# Register groups whose offsets derive to zero, each with its registers, the path that an offset would
# pay for, and the stages that set it: a launch pattern into the group's D pins, or the stage after it.
# A group given by parts takes the registers of every part, and each part is timed on its own.
set register_groups {
  crossbar {
    clock clk_core
    sinks {^u_staging_buffer\.u_(din|tx)_read\.data\[}
    paid_by "bank-to-port stage into the read ports' data registers, taken from the stage after it"
    stages {
      {from the east bank pairs (4 to 7)} into {^u_staging_buffer\.g_bank\[[4-7]\]\.u_bank\.read_data\[}
      {from the data registers to the next stage} after {}
    }
  }
  credit_loop {
    clock clk_core
    paid_by "credit loop, from the pick state through the grant, the entries, the release pass and the pool back to the pick state"
    parts {
      pick {^u_stream_scheduler\.u_loop\.(eligible|above|head|write|held|headroom_need|free|free_above|free_later)\[}
      grant {^u_stream_scheduler\.u_loop\.(grant|grant_valid|grant_count)(\[|\$)}
      entries {^u_stream_scheduler\.g_entry\[[0-9]+\]\.u_entry\.(need|need_high|pending|outstanding|in_order|ready_state|release_due)(\[|\$)}
      release_pass {^u_stream_scheduler\.(u_release_arbiter\.choice|bulk_q|bulk_hit_q)\[}
      release_counts {^u_stream_scheduler\.(release_q|early_total_q|late_count_q)\[}
      pool {^u_stream_scheduler\.u_pool\.(busy|filled|staged|staged_any)\[}
    }
    stages {
      {into the entries' clock gates} gates {^u_stream_scheduler\.g_entry\[[0-9]+\]\.u_entry\.u_gate\.u_icg$}
    }
  }
}
