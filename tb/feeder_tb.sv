// Feeder top-level testbench

module feeder_tb #(
    parameter int DECODERS = 8
);

    timeunit 1ns;
    timeprecision 1ps;

    import feeder_tb_pkg::*;

    localparam int SCAN_WIDTH           = 8 * DECODERS + 8;
    localparam int INITIAL_RESET_CYCLES = 16;
    localparam int STALL_LIMIT          = 20000;
    localparam int DRAIN_CYCLES         = 500;
    localparam int FAULT_LIMIT          = 20;
    localparam int REPORT_EVERY         = 5000;
    localparam int LIST_LIMIT           = 8;
    localparam int READY_CYCLE          = 28;
    localparam int SWITCH_LIMIT         = 9;
    localparam int DISTANCE_BINS        = 32;
    localparam int FILL_BINS            = 4;

    // Run settings
    string test_name = "";
    string case_folder = "";
    int seed = 1;
    int cycle_limit = 3000000;
    real period_ns = 1.111;
    bit gaps = 1'b0;
    bit backpressure = 1'b0;
    bit throughput_run = 1'b0;
    bit switch_run = 1'b0;
    string figure_name = "";

    // Clock, reset and scan
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [SCAN_WIDTH-1:0] scan_in = '0;
    wire [SCAN_WIDTH-1:0] scan_out;

    // Ingress
    logic [127:0] s_axis_tdata = '0;
    logic [15:0] s_axis_tkeep = '0;
    logic s_axis_tlast = 1'b0;
    logic s_axis_tvalid = 1'b0;
    wire s_axis_tready;

    // Tensor writes
    wire [19:0] tbuf_addr;
    wire [511:0] tbuf_data;
    wire tbuf_valid;
    wire tbuf_ready;

    // Completions
    wire cpl_valid;
    wire [15:0] cpl_id;
    wire [5:0] cpl_stream;
    wire [2:0] cpl_status;
    wire cpl_ready;

    feeder_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .tbuf_addr     (tbuf_addr),
        .tbuf_data     (tbuf_data),
        .tbuf_valid    (tbuf_valid),
        .tbuf_ready    (tbuf_ready),
        .cpl_valid     (cpl_valid),
        .cpl_id        (cpl_id),
        .cpl_stream    (cpl_stream),
        .cpl_status    (cpl_status),
        .cpl_ready     (cpl_ready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    ready_pattern u_tbuf_pattern (
        .clk    (clk),
        .enable (backpressure),
        .salt   (32'h7b0f_0001),
        .seed   (seed),
        .ready  (tbuf_ready)
    );

    ready_pattern u_cpl_pattern (
        .clk    (clk),
        .enable (backpressure),
        .salt   (32'hc91e_0002),
        .seed   (seed),
        .ready  (cpl_ready)
    );

    // Case contents
    step_t script [$];
    int total_resets = 1;
    int beat_count = 0;
    logic [511:0] line_data [int];
    int line_segment [int];
    int line_rank [int];
    bit line_written [int];
    int segment_lines [int];
    int segment_next [int];
    bit segment_prefix [int];
    bit segment_done [int];
    completion_t completions [$];
    bit completion_seen [$];
    longint stat_symbols = 0;
    longint stat_decoders = 0;
    longint measured_symbols = 0;
    longint measured_bits = 0;
    int measured_completions = 0;

    // Monitor state
    int cycle = 0;
    bit rst_low_prev = 1'b0;
    bit in_reset = 1'b0;
    int reset_count = 0;
    int release_cycle = 0;
    bit awaiting_ready = 1'b0;
    bit outputs_quiet = 1'b0;
    bit expect_header = 1'b1;
    int descriptor_open [int];
    int descriptors_pending = 0;
    bit tbuf_held = 1'b0;
    logic [19:0] held_addr = '0;
    logic [511:0] held_data = '0;
    bit cpl_held = 1'b0;
    logic [15:0] held_id = '0;
    logic [5:0] held_stream = '0;
    logic [2:0] held_status = '0;
    int beats_accepted = 0;
    int writes_total = 0;
    int writes_checked = 0;
    int completions_total = 0;
    int completions_since_reset = 0;
    int completions_matched = 0;
    int first_beat_cycle = -1;
    int window_start = -1;
    int measured_end_cycle = -1;
    real measured_end_ns = 0.0;
    int stall_cycles = 0;

    // Context switch taps, driven by switch_tb
    bit taps_connected = 1'b0;
    wire [DECODERS-1:0] tap_active;
    wire [DECODERS-1:0] tap_first_read;
    wire [DECODERS-1:0] tap_table_read;
    wire [DECODERS-1:0] tap_symbol_taken;
    wire [DECODERS-1:0] tap_shadow_ready;
    wire [DECODERS-1:0] tap_output_held;
    wire [DECODERS-1:0][15:0] tap_segment;
    wire [DECODERS-1:0][6:0] tap_fill;

    // Context switch state of each decoder, in cycles of the monitor
    int planned_switches [2] = '{-1, -1};
    int first_read_cycle [DECODERS];
    int table_read_cycle [DECODERS];
    int symbol_segment [DECODERS];
    int symbol_read_cycle [DECODERS];
    bit idle_since_symbol [DECODERS];
    int held_cycle [DECODERS];
    bit shadow_ready_before [DECODERS];
    int shadow_ready_cycle [DECODERS];
    int entry_segment [DECODERS];
    bit entry_waiting [DECODERS];
    int entry_fill [DECODERS];
    int entry_ready_cycle [DECODERS];
    bit segment_started [int];

    // Context switch results, by kind: 0 never run, 1 resumed
    int switch_count [2] = '{0, 0};
    int switch_held [2] = '{0, 0};
    int switch_over [2] = '{0, 0};
    int switch_longest [2] = '{0, 0};
    int switch_waited [2] = '{0, 0};
    string switch_kinds [2] = '{"never-run", "resumed"};
    int distance_count [2][DISTANCE_BINS];
    int fill_count [2][FILL_BINS];

    // Driver state
    bit resting = 1'b0;
    string activity = "starting";
    logic [31:0] gap_state = 32'h1;

    // Verdict
    int fault_count = 0;
    string first_fault = "";
    bit finished = 1'b0;

    // Clock from +period_ns
    initial begin : clock
        int high_ps;
        int low_ps;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.111;
        end
        high_ps = int'(period_ns * 500.0);
        low_ps = int'(period_ns * 1000.0) - high_ps;
        $display("feeder_tb: clock period %.3f ns", period_ns);
        forever begin
            #(low_ps * 1ps) clk = 1'b1;
            #(high_ps * 1ps) clk = 1'b0;
        end
    end

    function automatic bit last_window();
        return reset_count == total_resets;
    endfunction

    // Record a fault and stop once there are too many
    task automatic fault(string text);
        $display("FAULT cycle %0d: %s", cycle, text);
        fault_count++;
        if (fault_count == 1) begin
            first_fault = text;
        end
        if (fault_count >= FAULT_LIMIT) begin
            $display("cycle %0d: stopping after %0d faults", cycle, fault_count);
            end_run();
        end
    endtask

    // Read the ingress script
    task automatic load_ingress(string path);
        int file;
        int line_number;
        string text;
        string word;
        step_t step;
        int last;
        int count;
        int idle_count;
        logic [15:0] keep;
        logic [127:0] data;
        file = $fopen(path, "r");
        if (file == 0) begin
            fault($sformatf("cannot open %s", path));
            return;
        end
        line_number = 0;
        idle_count = 0;
        while ($fgets(text, file) != 0) begin
            line_number++;
            word = "";
            void'($sscanf(text, "%s", word));

            // Take the completion count of the next expect_idle from its comment
            if (word.substr(0, 0) == "#") begin
                if ($sscanf(text, "# expect_idle after %d completions", count) == 1) begin
                    idle_count = count;
                end
                if ($sscanf(text, "# switch plan: at least %d switches to never-run segments and %d to resumed segments",
                            planned_switches[0], planned_switches[1]) == 2) begin
                    $display("%s: plan of at least %0d switches to never-run segments and %0d to resumed segments",
                             path, planned_switches[0], planned_switches[1]);
                end
                continue;
            end
            if (word == "") begin
                continue;
            end
            step = '0;
            step.line = line_number;
            if (word == "reset" || word == "wait") begin
                if ($sscanf(text, "%s %d", word, count) != 2 || count < 0 || (word == "reset" && count < 1)) begin
                    fault($sformatf("%s line %0d: cannot read '%s'", path, line_number, word));
                    continue;
                end
                step.kind = (word == "reset") ? STEP_RESET : STEP_WAIT;
                step.count = count;
                if (word == "reset") begin
                    total_resets++;
                end
            end else if (word == "expect_idle") begin
                step.kind = STEP_IDLE;
                step.count = idle_count;
                idle_count = 0;
            end else begin
                if ($sscanf(text, "%d %h %h", last, keep, data) != 3 || last > 1 || last < 0) begin
                    fault($sformatf("%s line %0d: cannot read a beat", path, line_number));
                    continue;
                end
                step.kind = STEP_BEAT;
                step.last = last[0];
                step.keep = keep;
                step.data = data;
                beat_count++;
            end
            script.push_back(step);
        end
        $fclose(file);
    endtask

    // Read the expected tensor writes
    task automatic load_writes(string path);
        int file;
        int line_number;
        string text;
        logic [19:0] address;
        logic [15:0] segment;
        logic [511:0] data;
        int key;
        file = $fopen(path, "r");
        if (file == 0) begin
            fault($sformatf("cannot open %s", path));
            return;
        end
        line_number = 0;
        while ($fgets(text, file) != 0) begin
            line_number++;
            if (text.len() < 2 || text.substr(0, 0) == "#") begin
                continue;
            end
            if ($sscanf(text, "%h %h %h", address, segment, data) != 3) begin
                fault($sformatf("%s line %0d: cannot read a write", path, line_number));
                continue;
            end
            key = int'(address);
            if (line_data.exists(key)) begin
                fault($sformatf("%s line %0d: line %05h is listed twice", path, line_number, address));
                continue;
            end
            if (!segment_lines.exists(int'(segment))) begin
                segment_lines[int'(segment)] = 0;
                segment_next[int'(segment)] = 0;
            end
            line_data[key] = data;
            line_segment[key] = int'(segment);
            line_rank[key] = segment_lines[int'(segment)];
            line_written[key] = 1'b0;
            segment_lines[int'(segment)]++;
        end
        $fclose(file);
    endtask

    // Read the expected completions
    task automatic load_completions(string path);
        int file;
        int line_number;
        string text;
        logic [15:0] id;
        logic [7:0] stream;
        logic [3:0] status;
        logic [19:0] first_line;
        logic [15:0] lines;
        completion_t entry;
        file = $fopen(path, "r");
        if (file == 0) begin
            fault($sformatf("cannot open %s", path));
            return;
        end
        line_number = 0;
        while ($fgets(text, file) != 0) begin
            line_number++;
            if (text.len() < 2 || text.substr(0, 0) == "#") begin
                continue;
            end
            if ($sscanf(text, "%h %h %h %h %h", id, stream, status, first_line, lines) != 5) begin
                fault($sformatf("%s line %0d: cannot read a completion", path, line_number));
                continue;
            end
            entry.id = id;
            entry.stream = stream[5:0];
            entry.status = status[2:0];
            entry.first_line = first_line;
            entry.lines = lines;
            completions.push_back(entry);
            completion_seen.push_back(1'b0);
        end
        $fclose(file);
    endtask

    // Read the decode statistics
    task automatic load_stats(string path);
        int file;
        string text;
        string name;
        longint value;
        logic [15:0] segment;
        file = $fopen(path, "r");
        if (file == 0) begin
            fault($sformatf("cannot open %s", path));
            return;
        end
        while ($fgets(text, file) != 0) begin
            if ($sscanf(text, "%s %h", name, segment) == 2 && name == "prefix_segment") begin
                segment_prefix[int'(segment)] = 1'b1;
            end else if ($sscanf(text, "%s %d", name, value) == 2) begin
                if (name == "symbols") begin
                    stat_symbols = value;
                end else if (name == "decoders_used") begin
                    stat_decoders = value;
                end else if (name == "measured_symbols") begin
                    measured_symbols = value;
                end else if (name == "measured_bits") begin
                    measured_bits = value;
                end else if (name == "measured_completions") begin
                    measured_completions = int'(value);
                end
            end
        end
        $fclose(file);
    endtask

    // Forget what a reset discards
    task automatic start_reset();
        reset_count++;
        completions_since_reset = 0;
        descriptor_open.delete();
        descriptors_pending = 0;
        expect_header = 1'b1;
        awaiting_ready = 1'b0;
        outputs_quiet = 1'b1;
        if (last_window()) begin
            first_beat_cycle = -1;
            window_start = -1;
            measured_end_cycle = -1;
        end
        forget_switches();
    endtask

    // Clear what the switch monitor knows of the decoders
    task automatic forget_switches();
        for (int decoder = 0; decoder < DECODERS; decoder++) begin
            first_read_cycle[decoder] = -1;
            table_read_cycle[decoder] = -1;
            symbol_segment[decoder] = -1;
            symbol_read_cycle[decoder] = -1;
            idle_since_symbol[decoder] = 1'b1;
            held_cycle[decoder] = -1;
            shadow_ready_before[decoder] = 1'b0;
            shadow_ready_cycle[decoder] = -1;
            entry_segment[decoder] = -1;
            entry_waiting[decoder] = 1'b0;
            entry_fill[decoder] = 0;
            entry_ready_cycle[decoder] = -1;
        end
        segment_started.delete();
    endtask

    function automatic int fill_bin(int fill);
        if (fill == 0) begin
            return 0;
        end
        if (fill < 27) begin
            return 1;
        end
        return (fill <= 56) ? 2 : 3;
    endfunction

    // Judge one switch: from the last table read of the outgoing segment's last symbol, or from the
    // cycle in which the incoming segment became ready if that is later, to the table read that
    // decodes the incoming segment's first symbol
    task automatic take_switch(int decoder, int outgoing, int incoming);
        int kind;
        int start;
        int distance;
        bit held;
        kind = segment_started.exists(incoming) ? 1 : 0;
        start = symbol_read_cycle[decoder];
        if (entry_ready_cycle[decoder] > start) begin
            start = entry_ready_cycle[decoder];
        end
        distance = first_read_cycle[decoder] - start;
        held = held_cycle[decoder] >= start;
        if (distance < 0) begin
            fault($sformatf("decoder %0d: switch from segment %04h to segment %04h has no table read after its start",
                            decoder, outgoing, incoming));
            return;
        end
        if (held) begin
            switch_held[kind]++;
            return;
        end
        switch_count[kind]++;
        if (start != symbol_read_cycle[decoder]) begin
            switch_waited[kind]++;
        end
        distance_count[kind][distance < DISTANCE_BINS ? distance : DISTANCE_BINS - 1]++;
        fill_count[kind][fill_bin(entry_fill[decoder])]++;
        if (distance > switch_longest[kind]) begin
            switch_longest[kind] = distance;
        end
        if (distance > SWITCH_LIMIT) begin
            switch_over[kind]++;
            if (switch_over[0] + switch_over[1] <= LIST_LIMIT) begin
                $display("FAULT cycle %0d: decoder %0d took %0d cycles from segment %04h to %s segment %04h (window %0d bits), over %0d",
                         cycle, decoder, distance, outgoing, switch_kinds[kind], incoming,
                         entry_fill[decoder], SWITCH_LIMIT);
            end
        end
    endtask

    // Account for an accepted ingress beat
    task automatic take_beat();
        int key;
        beats_accepted++;
        outputs_quiet = 1'b0;
        if (last_window() && first_beat_cycle < 0) begin
            first_beat_cycle = cycle;
        end
        if (expect_header && s_axis_tdata[7:0] == KIND_DESCRIPTOR) begin
            key = int'({s_axis_tdata[37:32], s_axis_tdata[31:16]});
            if (descriptor_open.exists(key)) begin
                descriptor_open[key]++;
            end else begin
                descriptor_open[key] = 1;
            end
            descriptors_pending++;
            if (last_window() && window_start < 0) begin
                window_start = cycle;
            end
        end
        expect_header = s_axis_tlast;
    endtask

    // Check a tensor write against the case
    task automatic take_write(logic [19:0] address, logic [511:0] data);
        int key;
        int segment;
        key = int'(address);
        writes_checked++;
        if (!line_data.exists(key)) begin
            fault($sformatf("unexpected write to line %05h", address));
            return;
        end
        segment = line_segment[key];
        if (line_written[key]) begin
            fault($sformatf("line %05h of segment %04h written twice", address, segment));
            return;
        end
        line_written[key] = 1'b1;
        if (segment_done.exists(segment)) begin
            fault($sformatf("line %05h of segment %04h arrived after the segment's completion", address, segment));
        end
        if (data !== line_data[key]) begin
            fault($sformatf("line %05h of segment %04h: expected %h, seen %h", address, segment, line_data[key], data));
        end
        if (line_rank[key] != segment_next[segment]) begin
            fault($sformatf("line %05h of segment %04h arrived as line %0d of the segment, expected as line %0d",
                            address, segment, segment_next[segment], line_rank[key]));
        end
        segment_next[segment] = line_rank[key] + 1;
    endtask

    // Check a completion against the descriptors and the case
    task automatic take_completion(logic [15:0] id, logic [5:0] stream, logic [2:0] status);
        int key;
        int match;
        logic [19:0] line;
        if (status > STATUS_NO_SEGMENT) begin
            fault($sformatf("completion with undefined status %0d", status));
        end
        if (status == STATUS_NO_SEGMENT && (id != 16'h0 || stream != 6'h0)) begin
            fault($sformatf("NO_SEGMENT completion with segment %04h and stream %0d, expected both 0", id, stream));
        end
        if (status != STATUS_NO_SEGMENT) begin
            key = int'({stream, id});
            if (descriptor_open.exists(key) && descriptor_open[key] > 0) begin
                descriptor_open[key]--;
                descriptors_pending--;
            end else begin
                fault($sformatf("completion of segment %04h, stream %0d, status %0d has no descriptor waiting for it",
                                id, stream, status));
            end
        end
        if (!last_window()) begin
            return;
        end
        if (completions_since_reset == measured_completions) begin
            measured_end_cycle = cycle;
            measured_end_ns = $realtime;
            if (throughput_run) begin
                $display("cycle %0d: measured phase ends with completion %0d at %.1f ns", cycle,
                         measured_completions, measured_end_ns);
            end
        end
        // Match in any order, because completions of different segments may come in any order.
        // A REJECTED descriptor and the ABORTED segment that it ends are two such segments.
        match = -1;
        foreach (completions[index]) begin
            if (!completion_seen[index] && completions[index].id == id && completions[index].stream == stream
                    && completions[index].status == status) begin
                match = index;
                break;
            end
        end
        if (match < 0) begin
            fault($sformatf("unexpected completion: segment %04h, stream %0d, status %0d", id, stream, status));
            return;
        end
        completion_seen[match] = 1'b1;
        completions_matched++;
        if (status != STATUS_NO_SEGMENT && status != STATUS_REJECTED) begin
            segment_done[int'(id)] = 1'b1;
        end

        // An aborted segment may stop after any whole block, so only what it did write is required
        if (segment_prefix.exists(int'(id))) begin
            if (segment_next.exists(int'(id)) && segment_next[int'(id)] % 2 != 0) begin
                fault($sformatf("aborted segment %04h ended after %0d lines, expected whole blocks",
                                id, segment_next[int'(id)]));
            end
            return;
        end
        for (int offset = 0; offset < int'(completions[match].lines); offset++) begin
            line = completions[match].first_line + offset[19:0];
            if (!line_written.exists(int'(line)) || !line_written[int'(line)]) begin
                fault($sformatf("completion of segment %04h came before its line %05h was written", id, line));
                break;
            end
        end
    endtask

    // Sample between edges, where inputs and outputs are settled for the next edge
    always @(negedge clk) begin : monitor
        bit beat_transfer;
        bit tbuf_transfer;
        bit cpl_transfer;
        if (finished) begin
            disable monitor;
        end
        cycle++;

        // Track reset
        if (rst_low_prev && !in_reset) begin
            in_reset = 1'b1;
            start_reset();
        end
        if (in_reset && rst_n === 1'b1) begin
            in_reset = 1'b0;
            release_cycle = cycle;
            awaiting_ready = 1'b1;
        end

        // Check control outputs for X and Z
        if (reset_count > 0) begin
            if ($isunknown(s_axis_tready)) begin
                fault("s_axis_tready is X or Z");
            end
            if ($isunknown(tbuf_valid)) begin
                fault("tbuf_valid is X or Z");
            end
            if ($isunknown(cpl_valid)) begin
                fault("cpl_valid is X or Z");
            end
        end

        // Check outputs held low by reset
        if (rst_low_prev) begin
            if (s_axis_tready !== 1'b0) begin
                fault("s_axis_tready high at an edge after rst_n was sampled low, expected low");
            end
            if (tbuf_valid !== 1'b0 || cpl_valid !== 1'b0) begin
                fault("tbuf_valid or cpl_valid high at an edge after rst_n was sampled low, expected low");
            end
        end else if (outputs_quiet && (tbuf_valid !== 1'b0 || cpl_valid !== 1'b0)) begin
            fault("tbuf_valid or cpl_valid high after reset before any beat was accepted, expected low");
        end

        // Check the reset timing, counted from the edge that first samples rst_n high
        if (awaiting_ready && s_axis_tready === 1'b1) begin
            awaiting_ready = 1'b0;
            $display("cycle %0d: s_axis_tready high at cycle %0d after reset %0d",
                     cycle, cycle - release_cycle, reset_count);
            if (cycle - release_cycle != READY_CYCLE) begin
                fault($sformatf("s_axis_tready first high at cycle %0d after reset, expected cycle %0d",
                                cycle - release_cycle, READY_CYCLE));
            end
        end

        // Check payloads that were offered and not yet taken
        if (tbuf_held && (tbuf_valid !== 1'b1 || tbuf_addr !== held_addr || tbuf_data !== held_data)) begin
            fault("tbuf_valid, tbuf_addr or tbuf_data changed before the transfer");
        end
        if (cpl_held && (cpl_valid !== 1'b1 || cpl_id !== held_id || cpl_stream !== held_stream
                         || cpl_status !== held_status)) begin
            fault("cpl_valid or the completion payload changed before the transfer");
        end

        // Take transfers
        beat_transfer = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
        tbuf_transfer = tbuf_valid === 1'b1 && tbuf_ready === 1'b1;
        cpl_transfer = cpl_valid === 1'b1 && cpl_ready === 1'b1;
        if (beat_transfer) begin
            take_beat();
        end

        // Take a completion before a write at the same edge, which it must not follow
        if (cpl_transfer) begin
            completions_total++;
            completions_since_reset++;
            take_completion(cpl_id, cpl_stream, cpl_status);
        end
        if (tbuf_transfer) begin
            writes_total++;
            if (last_window()) begin
                take_write(tbuf_addr, tbuf_data);
            end
        end

        // Remember what is offered
        tbuf_held = rst_n === 1'b1 && tbuf_valid === 1'b1 && tbuf_ready !== 1'b1;
        held_addr = tbuf_addr;
        held_data = tbuf_data;
        cpl_held = rst_n === 1'b1 && cpl_valid === 1'b1 && cpl_ready !== 1'b1;
        held_id = cpl_id;
        held_stream = cpl_stream;
        held_status = cpl_status;
        rst_low_prev = rst_n !== 1'b1;

        // Report progress
        if (cycle % REPORT_EVERY == 0) begin
            $display("cycle %0d: %0d beats taken %s, %0d of %0d writes, %0d of %0d completions",
                     cycle, beats_accepted, activity, writes_checked, line_data.size(), completions_matched,
                     completions.size());
        end

        // Watchdog
        if (beat_transfer || tbuf_transfer || cpl_transfer || resting) begin
            stall_cycles = 0;
        end else begin
            stall_cycles++;
        end
        if (stall_cycles > STALL_LIMIT) begin
            fault($sformatf("watchdog: deadlock, no transfer for %0d cycles %s%s, with %0d completions and %0d descriptors outstanding",
                            stall_cycles, activity,
                            (s_axis_tvalid === 1'b1) ? " while s_axis_tready holds back the offered beat" : "",
                            completions.size() - completions_matched, descriptors_pending));
            end_run();
        end else if (cycle > cycle_limit) begin
            fault($sformatf("watchdog: run passed its limit of %0d cycles %s, with %0d completions and %0d descriptors outstanding",
                            cycle_limit, activity, completions.size() - completions_matched, descriptors_pending));
            end_run();
        end
    end

    // Watch every decoder's table reads and symbols for context switches
    always @(negedge clk) begin : switch_monitor
        int segment;
        if (!taps_connected || finished || rst_n !== 1'b1) begin
            disable switch_monitor;
        end
        for (int decoder = 0; decoder < DECODERS; decoder++) begin
            if (tap_active[decoder] !== 1'b1) begin
                idle_since_symbol[decoder] = 1'b1;
                entry_segment[decoder] = -1;
                continue;
            end
            segment = int'(tap_segment[decoder]);
            if (tap_output_held[decoder] === 1'b1) begin
                held_cycle[decoder] = cycle;
            end

            // Window fill at the first lookup after a change of active segment, and the cycle in which
            // the shadow that became active was first ready
            if (segment != entry_segment[decoder]) begin
                entry_segment[decoder] = segment;
                entry_waiting[decoder] = 1'b1;
                entry_ready_cycle[decoder] = shadow_ready_cycle[decoder];
            end
            if (tap_shadow_ready[decoder] === 1'b1 && !shadow_ready_before[decoder]) begin
                shadow_ready_cycle[decoder] = cycle;
            end
            shadow_ready_before[decoder] = tap_shadow_ready[decoder] === 1'b1;
            if (entry_waiting[decoder] && tap_first_read[decoder] === 1'b1) begin
                entry_fill[decoder] = int'(tap_fill[decoder]);
                entry_waiting[decoder] = 1'b0;
            end

            // A symbol is decoded by the last first-level read before it is taken
            if (tap_symbol_taken[decoder] === 1'b1) begin
                if (symbol_segment[decoder] >= 0 && segment != symbol_segment[decoder]
                        && !idle_since_symbol[decoder]) begin
                    take_switch(decoder, symbol_segment[decoder], segment);
                end
                symbol_segment[decoder] = segment;
                symbol_read_cycle[decoder] = table_read_cycle[decoder];
                idle_since_symbol[decoder] = 1'b0;
                segment_started[segment] = 1'b1;
            end
            if (tap_first_read[decoder] === 1'b1) begin
                first_read_cycle[decoder] = cycle;
            end
            if (tap_table_read[decoder] === 1'b1) begin
                table_read_cycle[decoder] = cycle;
            end
        end
    end

    // Print the switch distances and judge them against the limit and the case's plan
    task automatic report_switches();
        string line;
        for (int kind = 0; kind < 2; kind++) begin
            line = "";
            for (int distance = 0; distance < DISTANCE_BINS; distance++) begin
                if (distance_count[kind][distance] > 0) begin
                    line = {line, $sformatf(" %0d:%0d", distance, distance_count[kind][distance])};
                end
            end
            $display("switch: %0d to %s segments (%0d counted from the incoming segment's readiness), longest %0d cycles, %0d over %0d, %0d more with the output held",
                     switch_count[kind], switch_kinds[kind], switch_waited[kind], switch_longest[kind],
                     switch_over[kind], SWITCH_LIMIT, switch_held[kind]);
            $display("switch: %s distances in cycles:%s", switch_kinds[kind], line == "" ? " none" : line);
            $display("switch: %s window fill at the first lookup: %0d empty, %0d of 1 to 26 bits, %0d of 27 to 56, %0d of 57 to 64",
                     switch_kinds[kind], fill_count[kind][0], fill_count[kind][1], fill_count[kind][2], fill_count[kind][3]);
            if (switch_over[kind] > 0) begin
                fault($sformatf("%0d switches to %s segments took more than %0d cycles, the longest %0d",
                                switch_over[kind], switch_kinds[kind], SWITCH_LIMIT, switch_longest[kind]));
            end
            if (switch_run && switch_count[kind] < planned_switches[kind]) begin
                fault($sformatf("%0d switches to %s segments, fewer than the %0d planned",
                                switch_count[kind], switch_kinds[kind], planned_switches[kind]));
            end
        end
    endtask

    // Drive inputs 1 ps after the rising edge and sample at the falling edge, so
    // that every simulator sees the same values whatever its order of events.
    task automatic next_drive();
        @(posedge clk);
        #1ps;
    endtask

    // Step to the next sample point
    task automatic next_sample();
        @(negedge clk);
    endtask

    // Pause tvalid between beats
    task automatic insert_gap();
        int length;
        gap_state = next_random(gap_state);
        length = 0;
        if (gap_state[2:0] == 3'd0) begin
            length = 1 + int'(gap_state[5:3]);
        end
        if (gap_state[12:7] == 6'd0) begin
            length = length + 16 + 2 * int'(gap_state[17:13]);
        end
        repeat (length) next_drive();
    endtask

    // Offer one beat and return after the edge that takes it
    task automatic send_beat(step_t step);
        s_axis_tdata = step.data;
        s_axis_tkeep = step.keep;
        s_axis_tlast = step.last;
        s_axis_tvalid = 1'b1;
        do begin
            next_sample();
        end while (s_axis_tready !== 1'b1);
        next_drive();
        s_axis_tvalid = 1'b0;
    endtask

    // Hold rst_n low, then return after the edge that samples it high
    task automatic apply_reset(int width);
        resting = 1'b1;
        s_axis_tvalid = 1'b0;
        rst_n = 1'b0;
        repeat (width) next_drive();
        rst_n = 1'b1;
        next_drive();
        resting = 1'b0;
    endtask

    // Return after the first edge at which s_axis_tready is high
    task automatic wait_ready();
        do begin
            next_sample();
        end while (s_axis_tready !== 1'b1);
        next_drive();
    endtask

    // Run the ingress script
    initial begin : driver
        step_t step;
        bit fresh_reset;
        int resets_done;

        // Read the settings
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("max_cycles=%d", cycle_limit)) begin
            cycle_limit = 3000000;
        end
        gaps = test_name != "workload" && test_name != "sparse";
        backpressure = test_name == "backpressure";
        throughput_run = test_name == "workload" || test_name == "sparse";
        switch_run = test_name == "switch";
        figure_name = (test_name == "sparse") ? "sparse_symbols_per_kcycle_per_decoder" : "symbols_per_kcycle_per_decoder";
        gap_state = seed_random(seed, 32'h5eed_0003);
        case_folder = {"tests/cases/", test_name};
        $display("feeder_tb: run %s, seed %0d, tvalid gaps %s, back-pressure %s",
                 test_name, seed, gaps ? "on" : "off", backpressure ? "on" : "off");
        $display("feeder_tb: bench built for %0d decoders", DECODERS);
        if (test_name == "") begin
            fault("no run named, expected +test=<run>");
            end_run();
        end

        // Read the case
        load_ingress({case_folder, "/ingress.txt"});
        load_writes({case_folder, "/writes.txt"});
        load_completions({case_folder, "/completions.txt"});
        load_stats({case_folder, "/stats.txt"});
        $display("case %s: %0d ingress lines with %0d beats and %0d resets, %0d writes, %0d completions, %0d symbols",
                 case_folder, script.size(), beat_count, total_resets - 1, line_data.size(), completions.size(),
                 stat_symbols);
        if (switch_run && (planned_switches[0] < 0 || planned_switches[1] < 0)) begin
            fault("the switch case states no plan of switches");
        end
        if (fault_count > 0) begin
            end_run();
        end
        forget_switches();

        // Reset from power-up
        $display("cycle %0d: reset 1 of %0d for %0d cycles", cycle, total_resets, INITIAL_RESET_CYCLES);
        apply_reset(INITIAL_RESET_CYCLES);
        fresh_reset = 1'b1;
        if (switch_run && !taps_connected) begin
            fault("the switch run measures table reads inside the partitions, build it with the top switch_tb");
            end_run();
        end
        resets_done = 1;

        // Drive every step
        foreach (script[index]) begin
            step = script[index];
            activity = $sformatf("at line %0d of the ingress script", step.line);
            if (fresh_reset && step.kind != STEP_BEAT) begin
                wait_ready();
            end
            case (step.kind)
                STEP_BEAT: begin
                    if (gaps && !fresh_reset) begin
                        insert_gap();
                    end
                    send_beat(step);
                end
                STEP_RESET: begin
                    resets_done++;
                    $display("cycle %0d: reset %0d of %0d for %0d cycles", cycle, resets_done, total_resets, step.count);
                    apply_reset(int'(step.count));
                end
                STEP_WAIT: begin
                    resting = 1'b1;
                    repeat (int'(step.count)) next_drive();
                    resting = 1'b0;
                end
                default: begin
                    $display("cycle %0d: waiting for %0d open descriptors and for %0d completions since the last reset",
                             cycle, descriptors_pending, step.count);
                    while (descriptors_pending != 0 || completions_since_reset < int'(step.count)) begin
                        next_drive();
                    end
                end
            endcase
            fresh_reset = step.kind == STEP_RESET;
        end
        if (fresh_reset) begin
            wait_ready();
        end
        activity = "after the ingress script";
        $display("cycle %0d: ingress script done, waiting for %0d completions", cycle,
                 completions.size() - completions_matched);

        // Wait for the expected completions, then for stray outputs
        while (completions_matched < completions.size() || descriptors_pending != 0) begin
            next_drive();
        end
        $display("cycle %0d: every expected completion arrived, draining for %0d cycles", cycle, DRAIN_CYCLES);
        resting = 1'b1;
        repeat (DRAIN_CYCLES) next_drive();
        end_run();
    end

    // Report what is missing, the figures and the verdict
    task automatic end_run();
        int missing;
        int cycles;
        real figure;
        if (finished) begin
            return;
        end
        finished = 1'b1;

        // List missing writes and completions
        missing = 0;
        foreach (line_written[key]) begin
            if (!line_written[key] && !segment_prefix.exists(line_segment[key])) begin
                if (missing < LIST_LIMIT) begin
                    $display("FAULT cycle %0d: expected write to line %05h of segment %04h never arrived",
                             cycle, key, line_segment[key]);
                end
                missing++;
            end
        end
        foreach (completions[index]) begin
            if (!completion_seen[index]) begin
                if (missing < LIST_LIMIT) begin
                    $display("FAULT cycle %0d: expected completion of segment %04h, stream %0d, status %0d never arrived",
                             cycle, completions[index].id, completions[index].stream, completions[index].status);
                end
                missing++;
            end
        end
        if (descriptors_pending != 0) begin
            $display("FAULT cycle %0d: %0d descriptors have no completion", cycle, descriptors_pending);
            missing++;
        end
        if (missing > 0) begin
            fault_count += missing;
            if (first_fault == "") begin
                first_fault = $sformatf("%0d expected writes or completions never arrived", missing);
            end
        end

        // Throughput
        if (throughput_run) begin
            if (window_start >= 0 && measured_end_cycle > window_start && completions_matched == completions.size()) begin
                cycles = measured_end_cycle - window_start;
                figure = real'(measured_symbols) * 1000.0 / (real'(cycles) * real'(DECODERS));
                $display("%s: %0d symbols and %0d bits (%.2f bits per symbol) on %0d decoders in %0d cycles from the first descriptor to the last measured completion (%0d from the first beat)",
                         test_name, measured_symbols, measured_bits,
                         measured_symbols > 0 ? real'(measured_bits) / real'(measured_symbols) : 0.0,
                         stat_decoders, cycles, measured_end_cycle - first_beat_cycle);
                $display("FIGURE %s %.1f", figure_name, figure);

                // Give the end of the measured phase as a window limit for the activity
                if (test_name == "workload") begin
                    $display("FIGURE measured_end_ns %.1f", measured_end_ns);
                end
            end else begin
                $display("FAULT cycle %0d: no throughput figure, since the run did not complete", cycle);
                fault_count++;
                if (first_fault == "") begin
                    first_fault = "no throughput figure";
                end
            end
        end

        // Context switches
        if (taps_connected) begin
            report_switches();
        end

        // Verdict
        $display("summary: %0d cycles, %0d beats taken, %0d writes (%0d checked), %0d completions (%0d matched), %0d resets, %0d faults",
                 cycle, beats_accepted, writes_total, writes_checked, completions_total, completions_matched,
                 reset_count, fault_count);
        if (fault_count == 0) begin
            $display("BENCH PASS");
        end else begin
            // Print the verdict before the $error as well, because Verilator stops there
            $display("BENCH FAIL");
            $error("%0d faults, the first: %s", fault_count, first_fault);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

endmodule
