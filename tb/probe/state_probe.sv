// ===========================================================================
// state_probe.sv
// Cycle listing of the pick loop and the frame builder, for diagnosis only
// ===========================================================================
// Not part of the bench: the bench drives and checks the ports alone. This
// module reads signals inside the design by their hierarchical names and is
// bound into the bench top only by scripts/stall_diagnosis.sh. From cycle
// +probe_first to +probe_last of the core count it prints, once a cycle at
// the falling edge, the stage of the pick loop, the registered mask applied
// at P0, the candidate MODCODs, the non-empty queues, the pick in flight and
// the append, the closed-frame entries taken per MODCOD (MODCOD 0 first),
// open, waiting full and expired frames, free blocks, the close without a
// pick, the push into and the take from the closed-frame queue, fr_valid
// and fr_ready, the interval flag behind MAX_PICK, V, and the head tags of
// queues +probe_a and +probe_b.
module state_probe;

    import bench_pkg::*;

    longint first_cycle = -1;
    longint last_cycle  = -1;
    int     queue_a     = 0;
    int     queue_b     = 0;

    initial begin
        void'($value$plusargs("probe_first=%d", first_cycle));
        void'($value$plusargs("probe_last=%d", last_cycle));
        void'($value$plusargs("probe_a=%d", queue_a));
        void'($value$plusargs("probe_b=%d", queue_b));
    end

    string entries;

    always @(negedge valance_sched_tb.clk) begin
        if (first_cycle >= 0 && valance_sched_tb.dut.cycle_count >= first_cycle
            && valance_sched_tb.dut.cycle_count <= last_cycle) begin
            entries = "";
            for (int m = 0; m < 16; m++) begin
                entries = {entries, $sformatf("%0d", valance_sched_tb.dut.u_frame_builder.entries_used[m])};
            end
            $display("PROBE cycle=%0d stage=%05b any_eligible=%0b mask=%04h candidates=%04h nonempty=%0h inflight=%0b/%0d append=%0b/%0d entries=%s open=%04h waiting_full=%04h/%0b expired=%04h free_blocks=%0d close=%0b/%0d/%0d push=%0b/%0d take=%0b/%0d fr_valid=%0b fr_ready=%0b interval_busy=%0b V=%0d tag%0d=%0d tag%0d=%0d",
                valance_sched_tb.dut.cycle_count,
                valance_sched_tb.dut.u_selector.stage,
                valance_sched_tb.dut.u_selector.any_eligible,
                valance_sched_tb.dut.u_frame_builder.modcod_eligible,
                valance_sched_tb.dut.u_selector.candidate_modcods,
                valance_sched_tb.dut.u_selector.queue_nonempty,
                valance_sched_tb.dut.u_selector.inflight_valid, valance_sched_tb.dut.u_selector.inflight_modcod,
                valance_sched_tb.dut.u_frame_builder.pick_valid, valance_sched_tb.dut.u_frame_builder.pick_modcod,
                entries,
                valance_sched_tb.dut.u_frame_builder.open_active,
                valance_sched_tb.dut.u_frame_builder.open_pending,
                valance_sched_tb.dut.u_frame_builder.pending_set,
                valance_sched_tb.dut.u_frame_builder.open_expired,
                valance_sched_tb.dut.u_frame_builder.free_blocks,
                valance_sched_tb.dut.u_frame_builder.close_now, valance_sched_tb.dut.u_frame_builder.close_modcod,
                valance_sched_tb.dut.u_frame_builder.close_reason,
                valance_sched_tb.dut.u_frame_builder.push, valance_sched_tb.dut.u_frame_builder.push_modcod,
                valance_sched_tb.dut.u_frame_builder.pop, valance_sched_tb.dut.u_frame_builder.closed_modcod,
                valance_sched_tb.fr_valid, valance_sched_tb.fr_ready,
                valance_sched_tb.dut.u_selector.interval_busy,
                valance_sched_tb.dut.u_selector.virtual_time,
                queue_a, valance_sched_tb.dut.u_selector.head_tag[queue_a*24 +: 24],
                queue_b, valance_sched_tb.dut.u_selector.head_tag[queue_b*24 +: 24]);
        end
    end

endmodule

bind valance_sched_tb state_probe u_state_probe();
