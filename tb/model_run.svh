// ===========================================================================
// model_run.svh
// Cases replayed against the reference model's results
// ===========================================================================

    // Table of the model for the CLASSES of the design file
    `define MODEL_TABLE_3 "tb/model_table.svh"
    `define MODEL_TABLE_4 "tb/model_table_q64.svh"
    `define MODEL_TABLE(classes) `MODEL_TABLE_``classes
    `include `MODEL_TABLE(`VALANCE_SCHED_CLASSES)

    // The scrubber visits a queue every 4 x CLASSES cycles, so a case starts
    // at the model's cycle modulo 240 for any CLASSES from 3 to 5.
    localparam int MODEL_BASE      = 1200;
    localparam int MODEL_ALIGNMENT = 240;

    function automatic bit model_ready(int index, longint offset);
        bit ready;
        ready = 1'b1;
        for (int s = MODEL_CASE_FIRST_SEGMENT[index];
             s < MODEL_CASE_FIRST_SEGMENT[index] + MODEL_CASE_SEGMENT_COUNT[index]; s++) begin
            if (offset >= MODEL_SEGMENT_START[s]) begin
                ready = (offset - MODEL_SEGMENT_START[s]) % MODEL_SEGMENT_PERIOD[s] < MODEL_SEGMENT_HIGH[s];
            end
        end
        return ready;
    endfunction

    // fr_ready for cycle c is set at the rising edge that ends cycle c - 1
    task automatic model_drive_ready(int index, longint base);
        int last;
        last = MODEL_CASE_FIRST_SEGMENT[index] + MODEL_CASE_SEGMENT_COUNT[index] - 1;
        for (longint cycle = base - 1; cycle < base + MODEL_SEGMENT_START[last]; cycle++) begin
            wait_until_cycle(cycle);
            u_framer.ready_mode = model_ready(index, cycle + 1 - base) ? u_framer.READY_HIGH : u_framer.READY_LOW;
        end
    endtask

    task automatic model_case(int index);
        int first;
        int count;
        int value;
        int picks_before;
        int log_start;
        int handles [];
        int index_of [int];
        longint base;
        longint offset;
        frame found [$];

        step_name = model_case_name(index);
        reg_read(ADDR_STATUS + ST_PICKS, picks_before);
        log_start = frame_log.size();

        // Descriptors at the model's offsets
        base = core_cycle + 40;
        base += (MODEL_BASE - base % MODEL_ALIGNMENT + MODEL_ALIGNMENT) % MODEL_ALIGNMENT;
        first = MODEL_CASE_FIRST_DESCRIPTOR[index];
        count = MODEL_CASE_DESCRIPTOR_COUNT[index];
        handles = new[count];
        for (int i = 0; i < count; i++) begin
            handles[i] = u_tm.send(MODEL_DESCRIPTOR_LENGTH[first + i],
                                   terminal_of(MODEL_DESCRIPTOR_MODCOD[first + i], MODEL_DESCRIPTOR_CLASS[first + i], 0),
                                   base + MODEL_DESCRIPTOR_OFFSET[first + i]);
            index_of[handles[i]] = i;
        end
        fork
            model_drive_ready(index, base);
        join_none

        // Admission while the framer is held
        if (MODEL_CASE_SAMPLE_FROM[index] >= 0) begin
            wait_until_cycle(base + MODEL_CASE_SAMPLE_FROM[index]);
            reg_read(ADDR_STATUS + ST_PICKS, value);
            expect_equal("PICKS while the framer is held", value - picks_before, MODEL_CASE_PICKS[index]);
            reg_read(ADDR_STATUS + ST_FREE_ROWS, value);
            expect_equal("FREE_ROWS while the framer is held", value, MODEL_CASE_FREE_ROWS[index]);
            if (core_cycle >= base + MODEL_CASE_SAMPLE_TO[index]) begin
                fail("bench fault: status read after the framer was released");
            end
        end
        wait_until_cycle(base + MODEL_SEGMENT_START[MODEL_CASE_FIRST_SEGMENT[index] + MODEL_CASE_SEGMENT_COUNT[index] - 1]);
        drain();

        for (int i = 0; i < count; i++) begin
            packet item;
            item = packet_of(handles[i]);
            if (item == null || item.accepted != base + MODEL_DESCRIPTOR_OFFSET[first + i]) begin
                fail($sformatf("bench fault: descriptor %0d not accepted at offset %0d", i,
                               MODEL_DESCRIPTOR_OFFSET[first + i]));
                return;
            end
        end

        // Frames against the model, in the order they left
        for (int i = log_start; i < frame_log.size(); i++) begin
            found.push_back(frame_log[i]);
        end
        if (found.size() != MODEL_CASE_FRAME_COUNT[index]) begin
            fail($sformatf("%0d frames, the model sends %0d", found.size(), MODEL_CASE_FRAME_COUNT[index]));
        end
        foreach (found[j]) begin
            int row;
            bit mismatch;
            string seen;
            string wanted;
            if (j >= MODEL_CASE_FRAME_COUNT[index]) begin
                break;
            end
            row = MODEL_CASE_FIRST_FRAME[index] + j;
            offset = longint'((found[j].pick - base) & 'hFFFF);
            mismatch = found[j].modcod != MODEL_FRAME_MODCOD[row] || found[j].reason != MODEL_FRAME_REASON[row]
                       || found[j].count != MODEL_FRAME_COUNT[row] || found[j].length != MODEL_FRAME_LENGTH[row]
                       || offset != MODEL_FRAME_PICK[row] || found[j].header_cycle - base != MODEL_FRAME_HEADER[row];
            seen = $sformatf("MODCOD %0d %s, %0d packets, %0d bytes, pick %0d, header %0d", found[j].modcod,
                             reason_name(found[j].reason), found[j].count, found[j].length, offset,
                             found[j].header_cycle - base);
            wanted = $sformatf("MODCOD %0d %s, %0d packets, %0d bytes, pick %0d, header %0d",
                               MODEL_FRAME_MODCOD[row], reason_name(MODEL_FRAME_REASON[row]),
                               MODEL_FRAME_COUNT[row], MODEL_FRAME_LENGTH[row], MODEL_FRAME_PICK[row],
                               MODEL_FRAME_HEADER[row]);
            if (mismatch) begin
                fail($sformatf("frame %0d is %s, the model sends %s", j, seen, wanted));
                continue;
            end

            // Handles as descriptor numbers of the case
            for (int k = 0; k < MODEL_FRAME_COUNT[row]; k++) begin
                int model_index;
                int seen_index;
                model_index = MODEL_HANDLE[MODEL_FRAME_FIRST_HANDLE[row] + k];
                seen_index = index_of.exists(found[j].handles[k]) ? index_of[found[j].handles[k]] : -1;
                if (seen_index != model_index) begin
                    fail($sformatf("frame %0d (%s) holds descriptor %0d at position %0d, the model descriptor %0d",
                                   j, seen, seen_index, k, model_index));
                    break;
                end
            end
        end
    endtask

    task automatic run_model();
        bit used [MODCODS][MAX_CLASSES];
        if (classes != MODEL_CLASSES) begin
            fail($sformatf("CLASSES is %0d, the model's table is for %0d", classes, MODEL_CLASSES));
            return;
        end
        for (int i = 0; i < MODEL_DESCRIPTORS; i++) begin
            used[MODEL_DESCRIPTOR_MODCOD[i]][MODEL_DESCRIPTOR_CLASS[i]] = 1'b1;
        end
        for (int m = 0; m < MODCODS; m++) begin
            for (int c = 0; c < classes; c++) begin
                if (used[m][c]) begin
                    set_terminal(terminal_of(m, c, 0), m, c, 1'b1);
                end
            end
        end
        clear_status();
        for (int i = 0; i < MODEL_CASES; i++) begin
            model_case(i);
        end
        step_name = "";
        check_status();
    endtask
