// ============================================================================
// reclaim_kept_bind.sv
// Places the reclaim checkers in the engine
// ============================================================================

bind compare_lane lane_kept_check u_lane_kept_check (.*);
bind sequencer pass_kept_check u_pass_kept_check (.*, .state_q(4'(state_q)));
bind directory_engine engine_start u_engine_start (.*);
