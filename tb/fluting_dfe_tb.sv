// Fluting-DFE top-level testbench

`timescale 1ns/1ps

module fluting_dfe_tb;

    // command set of tests/cases/generate.py
    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_HEADER = 8'h01;
    localparam logic [7:0] OP_NOTE = 8'h02;
    localparam logic [7:0] OP_WAIT_BEATS = 8'h03;
    localparam logic [7:0] OP_WAIT_CYCLES = 8'h04;
    localparam logic [7:0] OP_SYNC = 8'h05;
    localparam logic [7:0] OP_WRITE = 8'h10;
    localparam logic [7:0] OP_READ = 8'h11;
    localparam logic [7:0] OP_READ_EITHER = 8'h12;
    localparam logic [7:0] OP_WAIT_CORE_RELEASE = 8'h13;
    localparam logic [7:0] OP_WAIT_REG_RESET = 8'h14;
    localparam logic [7:0] OP_RAW_REQUEST = 8'h15;
    localparam logic [7:0] OP_RANDOM_HOST = 8'h16;
    localparam logic [7:0] OP_HELD_WRITE = 8'h17;
    localparam logic [7:0] OP_ADC = 8'h20;
    localparam logic [7:0] OP_SWITCH = 8'h21;
    localparam logic [7:0] OP_CORE_RESET = 8'h22;
    localparam logic [7:0] OP_REG_RESET = 8'h23;
    localparam logic [7:0] OP_BOTH_RESET = 8'h24;
    localparam logic [7:0] OP_RANDOM_MODEM = 8'h25;
    localparam logic [7:0] OP_CHECK = 8'h26;
    localparam logic [7:0] OP_CORE_RESET_AT = 8'h27;

    localparam logic [7:0] LANE_HOST = 8'h00;
    localparam logic [7:0] LANE_MODEM = 8'h01;

    // access, switch and header flags
    localparam int ABORTABLE = 1;
    localparam int CAPTURE_DROPPED = 2;
    localparam int TIMESTAMP_LOW = 4;
    localparam int TIMESTAMP_HIGH = 8;
    localparam int SWITCH_LATE = 1;
    localparam int SWITCH_MEASURE = 2;
    localparam int SWITCH_ANY_BANK = 4;
    localparam int PRINT_FIGURES = 1;

    // core reset placed against a held write
    localparam int FROM_REQUEST = 1;
    localparam int FROM_ACK = 2;
    localparam int ACK_BEFORE_RESET = 1;
    localparam int ACK_IN_RESET = 2;

    // converter modes
    localparam int ADC_OFF = 0;
    localparam int ADC_EVERY_CYCLE = 1;
    localparam int ADC_RANDOM = 2;

    // limits of the interface and specification documents
    localparam int BANK_BEATS = 1024;
    localparam int READ_ROWS = 256;
    localparam int ACCESS_EDGES = 5;
    localparam int COMMIT_ONE_EDGES = 6;
    localparam int COMMIT_ALL_EDGES = 8;
    localparam int RESET_EDGES = 4;
    localparam int CORE_RESET_MINIMUM = 64;
    localparam int REG_RESET_MINIMUM = 16;
    localparam int CHANGE_LIMIT = 64;
    localparam int SWITCH_LIMIT = 2048;
    localparam int LISTEN_BANK_LIMIT = 960;

    // schedule, from the boundary two edges after a bank's last beat
    localparam int BOUNDARY_EDGES = 2;
    localparam int CHANGE_CYCLES = 38;
    localparam int NO_CHANGE_START = 3;

    // latency of the first and last rows of a block, by stage count
    localparam int FIRST_ROW_TO_BEAT [7] = '{0, 0, 23, 27, 33, 41, 53};
    localparam int LAST_ROW_TO_BEAT [7] = '{0, 0, 23, 26, 30, 34, 38};

    // start of a block's first row
    localparam int START_CHANGE = 1;
    localparam int START_NO_CHANGE = 2;
    localparam int START_AFTER_BLOCK = 3;

    // A reset acts at the third edge after it falls and lets go at the fifth
    // after it rises, so outputs are judged from the fourth edge sampled.
    localparam int RESET_ACT_EDGES = 3;

    // Inputs change this long after the clock edge. Verilator commits a
    // non-blocking write of an initial-block process before the clocked
    // blocks of the same edge run, so a write at the edge itself would race.
    localparam real DRIVE_DELAY = 0.1;

    // Without metastability, a synchronizer can only resolve late when its
    // input changes in the instant of its clock edge: a clk edge and a
    // reg_clk edge that meet.
    localparam real EDGES_MEET = 0.002;

    localparam int COMMAND_DEPTH = 4096;
    localparam int BLOCK_DEPTH = 512;
    localparam int BEAT_DEPTH = 8192;
    localparam int INPUT_DEPTH = 16384;
    localparam int BANK_RECORDS = 64;
    localparam int ERROR_LIMIT = 20;

    // design ports
    logic clk;
    logic rst_n;
    logic adc_valid;
    logic [11:0] adc_i0;
    logic [11:0] adc_q0;
    logic [11:0] adc_i1;
    logic [11:0] adc_q1;
    logic out_valid;
    logic [15:0] out_i0;
    logic [15:0] out_q0;
    logic [15:0] out_i1;
    logic [15:0] out_q1;
    logic [1:0] out_link;
    logic out_block;
    logic sw_req;
    logic sw_wide;
    logic [1:0] sw_link;
    logic sw_ack;
    logic reg_clk;
    logic reg_rst_n;
    logic reg_req;
    logic reg_we;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic scan_en;
    logic [8:0] scan_in;
    logic [8:0] scan_out;

    fluting_dfe dut (
        .clk(clk),
        .rst_n(rst_n),
        .adc_valid(adc_valid),
        .adc_i0(adc_i0),
        .adc_q0(adc_q0),
        .adc_i1(adc_i1),
        .adc_q1(adc_q1),
        .out_valid(out_valid),
        .out_i0(out_i0),
        .out_q0(out_q0),
        .out_i1(out_i1),
        .out_q1(out_q1),
        .out_link(out_link),
        .out_block(out_block),
        .sw_req(sw_req),
        .sw_wide(sw_wide),
        .sw_link(sw_link),
        .sw_ack(sw_ack),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // vectors
    logic [127:0] commands [COMMAND_DEPTH];
    logic [127:0] block_table [BLOCK_DEPTH];
    logic [63:0] expected_beats [BEAT_DEPTH];
    logic [47:0] input_beats [INPUT_DEPTH];

    string test_name;
    int seed;
    int header_flags;
    int block_count;
    int input_length;
    longint watchdog_cycles;
    real clk_period;
    real reg_period;

    // run state
    int errors;
    int error_limit;
    longint cycle;
    longint reg_cycle;
    int epoch;
    int accepted;
    int core_high;
    int core_low;
    int reg_high;
    int reg_low;
    bit core_started;
    bit reg_started;
    longint bank_full_cycle [BANK_RECORDS];

    // converter driver settings
    int adc_mode;
    int adc_density;
    int adc_limit;

    // block checker
    bit checking;
    bit in_block;
    int next_block;
    int beat_index;
    int reset_minimum;
    int reset_next;
    longint first_row_cycle [BLOCK_DEPTH];
    longint last_row_cycle [BLOCK_DEPTH];
    int blocks_checked;
    int block_errors;

    // handshake monitors
    bit reg_ack_seen;
    bit sw_ack_seen;
    real clk_rise_time;
    int request_edges;
    bit request_core_reset;
    bit request_edges_met;
    event request_sampled;
    real request_time;
    real ack_rise_time;

    // lanes
    int host_sync;
    int modem_sync;
    bit lanes_started;
    bit host_done;
    bit modem_done;
    bit reg_reset_done;
    int longest_access;
    int accesses;

    // figures
    longint switch_request_cycle;
    bit switch_pending;
    int switch_worst;
    int change_worst;
    int listen_bank_worst;
    longint dropped_register;
    longint dropped_timestamps;
    longint timestamp_observed;
    longint timestamp_expected;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
        if (errors >= error_limit) begin
            $display("BENCH FAIL: stopping after %0d errors", errors);
            $finish;
        end
    endfunction

    function automatic string note_text(logic [127:0] entry);
        logic [111:0] raw;
        string text;
        raw = entry[111:0];
        text = "";
        for (int index = 13; index >= 0; index--) begin
            if (raw[index*8 +: 8] != 8'h00) begin
                text = {text, string'(raw[index*8 +: 8])};
            end
        end
        return text;
    endfunction

    // Clocks

    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 1.0;
        end
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    // The register clock drifts slowly against clk, so that the crossing
    // is sampled at many phases in one run.
    initial begin
        reg_clk = 1'b0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 0;
        end
        reg_period = 10.0 + 0.0007 * (1 + seed % 5);
        #(3.1 + 0.37 * (seed % 7));
        forever begin
            #(reg_period / 2.0);
            reg_clk = ~reg_clk;
        end
    end

    // Block schedule

    // The cycle in which a beat leaves the port is one before the edge that
    // samples it, and the latency table takes the row times from there.
    function automatic void check_first_row(input int index, input logic [127:0] entry);
        longint row;
        longint expected;
        longint boundary;
        int stages;
        int bank;

        stages = int'(entry[103:96]);
        bank = int'(entry[79:64]);
        row = cycle - 1 - FIRST_ROW_TO_BEAT[stages];
        first_row_cycle[index] = row;
        boundary = bank < BANK_RECORDS && bank_full_cycle[bank] >= 0 ? bank_full_cycle[bank] + BOUNDARY_EDGES : -1;
        case (int'(entry[35:32]))
            START_CHANGE: expected = boundary + CHANGE_CYCLES;
            START_NO_CHANGE: expected = boundary + NO_CHANGE_START;
            START_AFTER_BLOCK: expected = last_row_cycle[index - 1] + 1 + CHANGE_CYCLES;
            default: expected = row;
        endcase
        if (boundary < 0) begin
            fail($sformatf("block %0d of bank %0d started before the bank was full", index, bank));
        end else if (row != expected) begin
            fail($sformatf("block %0d (link %0d, bank %0d): first row in cycle %0d, expected %0d (boundary %0d)",
                           index, entry[105:104], bank, row, expected, boundary));
        end
    endfunction

    function automatic void check_last_row(input int index, input logic [127:0] entry);
        longint row;
        row = cycle - 1 - LAST_ROW_TO_BEAT[entry[103:96]];
        last_row_cycle[index] = row;
        if (row != first_row_cycle[index] + READ_ROWS - 1) begin
            fail($sformatf("block %0d: last row in cycle %0d, %0d cycles after its first row",
                           index, row, row - first_row_cycle[index]));
        end
    endfunction

    // Core clock bookkeeping, converter driver and block checker

    initial begin
        cycle = 0;
        reg_cycle = 0;
        epoch = -1;
        accepted = 0;
        core_high = 0;
        core_low = 0;
        reg_high = 0;
        reg_low = 0;
        core_started = 0;
        reg_started = 0;
        adc_mode = ADC_OFF;
        adc_density = 100;
        adc_limit = 0;
        checking = 1;
        in_block = 0;
        next_block = 0;
        beat_index = 0;
        reset_minimum = 0;
        reset_next = 0;
        blocks_checked = 0;
        block_errors = 0;
        reg_ack_seen = 0;
        sw_ack_seen = 0;
        clk_rise_time = 0.0;
        request_edges = 0;
        request_core_reset = 0;
        request_edges_met = 0;
        request_time = 0.0;
        ack_rise_time = 0.0;
        host_sync = 0;
        modem_sync = 0;
        lanes_started = 0;
        host_done = 0;
        modem_done = 0;
        reg_reset_done = 0;
        longest_access = 0;
        accesses = 0;
        switch_pending = 0;
        switch_request_cycle = 0;
        switch_worst = -1;
        change_worst = -1;
        listen_bank_worst = -1;
        dropped_register = 0;
        dropped_timestamps = 0;
        timestamp_observed = 0;
        timestamp_expected = 0;
        errors = 0;
        error_limit = ERROR_LIMIT;
        for (int index = 0; index < BANK_RECORDS; index++) begin
            bank_full_cycle[index] = -1;
        end
        for (int index = 0; index < BLOCK_DEPTH; index++) begin
            first_row_cycle[index] = 0;
            last_row_cycle[index] = 0;
        end
    end

    always @(posedge clk) begin
        logic accept;
        logic next_valid;
        int next_index;
        logic [47:0] beat;
        logic [127:0] entry;
        logic [63:0] expected;

        cycle <= cycle + 1;
        clk_rise_time = $realtime;
        if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
            $finish;
        end

        // count reset edges
        if (!rst_n) begin
            core_low <= core_low + 1;
            core_high <= 0;
            if (core_low == 0) begin
                epoch <= epoch + 1;
            end
            if (core_low + 1 >= RESET_ACT_EDGES) begin
                core_started <= 1;
            end
        end else begin
            core_high <= core_high + 1;
            core_low <= 0;
        end

        // account the beat sampled at this edge
        accept = adc_valid && rst_n && core_high >= RESET_EDGES;
        if (!rst_n) begin
            accepted <= 0;
        end else if (accept) begin
            accepted <= accepted + 1;
            if ((accepted + 1) % BANK_BEATS == 0 && (accepted + 1) / BANK_BEATS <= BANK_RECORDS) begin
                bank_full_cycle[(accepted + 1) / BANK_BEATS - 1] <= cycle;
            end
        end
        if (!rst_n && core_low == 0) begin
            for (int index = 0; index < BANK_RECORDS; index++) begin
                bank_full_cycle[index] <= -1;
            end
        end

        // present the next beat
        next_index = accepted + (accept ? 1 : 0);
        case (adc_mode)
            ADC_EVERY_CYCLE: next_valid = 1'b1;
            ADC_RANDOM: next_valid = $urandom_range(99, 0) < adc_density;
            default: next_valid = 1'b0;
        endcase
        if (rst_n && core_high + 1 >= RESET_EDGES) begin
            next_valid = next_valid && next_index < adc_limit;
            beat = input_beats[next_index % input_length];
        end else begin
            beat = 48'({$urandom, $urandom});
        end
        if (!next_valid) begin
            beat = 48'({$urandom, $urandom});
        end
        adc_valid <= #(DRIVE_DELAY) next_valid;
        adc_i0 <= #(DRIVE_DELAY) beat[47:36];
        adc_q0 <= #(DRIVE_DELAY) beat[35:24];
        adc_i1 <= #(DRIVE_DELAY) beat[23:12];
        adc_q1 <= #(DRIVE_DELAY) beat[11:0];
        scan_in <= #(DRIVE_DELAY) 9'($urandom);

        if (core_started) begin
            // outputs at rest
            if (!out_valid && (out_block || out_link != 0 || out_i0 != 0 || out_q0 != 0 || out_i1 != 0 || out_q1 != 0)) begin
                fail("out_block, out_link or a sample is not 0 while out_valid is low");
            end

            // outputs held in a core reset
            if ((!rst_n && core_low >= RESET_ACT_EDGES) || (rst_n && core_high <= RESET_EDGES)) begin
                if (out_valid || sw_ack) begin
                    fail($sformatf("out_valid %0d, sw_ack %0d during a core reset", out_valid, sw_ack));
                end
            end

            // switch handshake
            if (rst_n && core_high > RESET_EDGES) begin
                if (sw_ack && !sw_ack_seen && !sw_req) begin
                    fail("sw_ack rose without a request");
                end
                if (!sw_ack && sw_ack_seen && sw_req) begin
                    fail("sw_ack fell while sw_req was high");
                end
            end
        end
        sw_ack_seen <= sw_ack;

        // blocks cut by a core reset
        if (!rst_n && core_low == RESET_ACT_EDGES - 1) begin
            if (checking) begin
                if (next_block < reset_minimum) begin
                    fail($sformatf("core reset: %0d blocks seen, at least %0d expected", next_block, reset_minimum));
                end
                if (in_block) begin
                    $display("[%0d] block %0d cut by the core reset after %0d beats", cycle, next_block, beat_index);
                end
                next_block <= reset_next;
            end
            in_block <= 0;
        end

        // output beats
        if (core_started && out_valid && checking && !(!rst_n && core_low >= RESET_ACT_EDGES - 1)) begin
            int index;
            int position;
            index = next_block;
            position = beat_index;
            if (out_block) begin
                if (in_block) begin
                    fail($sformatf("block %0d cut after %0d beats by a new block", next_block, beat_index));
                    index = next_block + 1;
                end
                position = 0;
                block_errors <= 0;
                if (index >= block_count) begin
                    fail($sformatf("unexpected block on link %0d, all %0d blocks seen", out_link, block_count));
                end else begin
                    entry = block_table[index];
                    if (int'(entry[95:80]) != epoch) begin
                        fail($sformatf("block %0d of epoch %0d appeared in epoch %0d", index, entry[95:80], epoch));
                    end
                    check_first_row(index, entry);
                    if (switch_pending && entry[112]) begin
                        int taken;
                        taken = int'(cycle - 1 - switch_request_cycle);
                        $display("[%0d] first wide beat %0d cycles after the request", cycle, taken);
                        if (taken > switch_worst) begin
                            switch_worst <= taken;
                        end
                        if (taken > SWITCH_LIMIT) begin
                            fail($sformatf("switch took %0d cycles, over %0d", taken, SWITCH_LIMIT));
                        end
                        switch_pending <= 0;
                    end
                end
                in_block <= 1;
                next_block <= index;
            end else if (!in_block) begin
                fail("out_valid without a block started by out_block");
            end
            if ((out_block || in_block) && index < block_count) begin
                entry = block_table[index];
                expected = expected_beats[entry[31:0] + position];
                if (out_link != entry[105:104]) begin
                    fail($sformatf("block %0d beat %0d: out_link %0d, expected %0d", index, position, out_link, entry[105:104]));
                end
                if ({out_i0, out_q0, out_i1, out_q1} != expected) begin
                    block_errors <= block_errors + 1;
                    fail($sformatf("block %0d (link %0d, bank %0d) beat %0d: got %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                                   index, entry[105:104], entry[79:64], position,
                                   $signed(out_i0), $signed(out_q0), $signed(out_i1), $signed(out_q1),
                                   $signed(expected[63:48]), $signed(expected[47:32]), $signed(expected[31:16]), $signed(expected[15:0])));
                end
                if (position + 1 == int'(entry[63:48])) begin
                    check_last_row(index, entry);
                    in_block <= 0;
                    next_block <= index + 1;
                    blocks_checked <= blocks_checked + 1;
                    $display("[%0d] block %0d: link %0d, bank %0d, %0d stages, %0d beats%s", cycle, index,
                             entry[105:104], entry[79:64], entry[103:96], entry[63:48],
                             block_errors == 0 && {out_i0, out_q0, out_i1, out_q1} == expected ? " match" : ", MISMATCH");
                end
                beat_index <= position + 1;
            end
        end
    end

    // Register clock bookkeeping and port checks

    // Edges are counted as the interface document counts them: the edge that
    // samples reg_req high is the first, the one that raises reg_ack the last.
    function automatic void check_access_edges();
        int limit;
        int sets;
        string kind;
        string late;

        kind = reg_we ? "write to" : "read of";
        late = request_edges_met ? ", a synchronizer late" : "";
        limit = ACCESS_EDGES;
        sets = $countones(reg_wdata[7:0]);
        if (reg_we && reg_addr == 16'h0002 && sets != 0) begin
            limit = sets == 1 ? COMMIT_ONE_EDGES : COMMIT_ALL_EDGES;
        end
        if (request_edges_met) begin
            limit++;
        end
        if (request_core_reset) begin
            return;
        end
        if (request_edges > longest_access) begin
            longest_access = request_edges;
        end
        if (request_edges > limit) begin
            fail($sformatf("%s 0x%04h took %0d reg_clk edges, over %0d%s", kind, reg_addr, request_edges, limit, late));
        end
    endfunction

    always @(posedge reg_clk) begin
        bit edges_met;

        reg_cycle <= reg_cycle + 1;
        if (!reg_rst_n) begin
            reg_low <= reg_low + 1;
            reg_high <= 0;
            if (reg_low + 1 >= RESET_ACT_EDGES) begin
                reg_started <= 1;
            end
        end else begin
            reg_high <= reg_high + 1;
            reg_low <= 0;
        end

        if (reg_started) begin
            if (!reg_ack && reg_rdata != 0) begin
                fail($sformatf("reg_rdata 0x%08h while reg_ack is low", reg_rdata));
            end
            if ((!reg_rst_n && reg_low >= RESET_ACT_EDGES) || (reg_rst_n && reg_high <= RESET_EDGES)) begin
                if (reg_ack) begin
                    fail("reg_ack high during a register reset");
                end
            end
            if (reg_rst_n && reg_high > RESET_EDGES) begin
                if (reg_ack && !reg_ack_seen && !reg_req) begin
                    fail("reg_ack rose without a request");
                end
                if (!reg_ack && reg_ack_seen && reg_req) begin
                    fail("reg_ack fell while reg_req was high");
                end
            end
            if (reg_ack && !reg_ack_seen && !rst_n && core_low > 40) begin
                fail("reg_ack rose while the core was in reset");
            end
        end

        // access length, from the first edge that serves a request
        edges_met = $realtime - clk_rise_time < EDGES_MEET || $realtime - clk_rise_time > clk_period - EDGES_MEET;
        if (!reg_req || !reg_rst_n || reg_high < RESET_EDGES) begin
            request_edges <= 0;
            request_core_reset <= 0;
            request_edges_met <= 0;
        end else if (!reg_ack) begin
            request_edges <= request_edges + 1;
            request_core_reset <= request_core_reset || !rst_n || core_low > 0 || core_high < 8;
            request_edges_met <= request_edges_met || edges_met;
        end else if (!reg_ack_seen && reg_started) begin
            check_access_edges();
        end
        reg_ack_seen <= reg_ack;
    end

    always @(posedge reg_ack) begin
        ack_rise_time = $realtime;
    end

    // Register host

    task automatic wait_port_ready();
        while (!(reg_rst_n && reg_high >= RESET_EDGES - 1)) begin
            @(posedge reg_clk);
        end
    endtask

    // One four-phase access. An abortable access gives up when reg_rst_n
    // is asserted, as a host in the register domain would.
    task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data, input int gap,
                          input bit abortable, output logic [31:0] read_data, output bit completed);
        longint start;

        completed = 0;
        read_data = 0;
        repeat (gap) @(posedge reg_clk);
        wait_port_ready();
        reg_req <= #(DRIVE_DELAY) 1'b1;
        reg_we <= #(DRIVE_DELAY) write;
        reg_addr <= #(DRIVE_DELAY) address;
        reg_wdata <= #(DRIVE_DELAY) write ? data : 32'($urandom);
        start = reg_cycle;
        accesses++;

        // wait for the acknowledge
        forever begin
            @(posedge reg_clk);
            if (!reg_rst_n) begin
                reg_req <= #(DRIVE_DELAY) 1'b0;
                if (!abortable) begin
                    fail($sformatf("register reset during an access to 0x%04h", address));
                end
                wait_port_ready();
                return;
            end
            if (reg_ack) begin
                break;
            end
            if (reg_cycle - start > 400) begin
                fail($sformatf("no reg_ack for the access to 0x%04h", address));
                reg_req <= #(DRIVE_DELAY) 1'b0;
                return;
            end
        end
        read_data = reg_rdata;
        reg_req <= #(DRIVE_DELAY) 1'b0;
        completed = 1;

        // wait for the acknowledge to fall
        start = reg_cycle;
        forever begin
            @(posedge reg_clk);
            if (!reg_rst_n) begin
                wait_port_ready();
                return;
            end
            if (!reg_ack) begin
                break;
            end
            if (reg_cycle - start > 40) begin
                fail($sformatf("reg_ack stays high after the access to 0x%04h", address));
                return;
            end
        end
    endtask

    // A write that keeps reg_req high for some edges after reg_ack, and
    // marks the edge that first samples the request.
    task automatic held_write(input logic [15:0] address, input logic [31:0] data, input int hold);
        longint start;

        @(posedge reg_clk);
        wait_port_ready();
        reg_req <= #(DRIVE_DELAY) 1'b1;
        reg_we <= #(DRIVE_DELAY) 1'b1;
        reg_addr <= #(DRIVE_DELAY) address;
        reg_wdata <= #(DRIVE_DELAY) data;
        accesses++;
        @(posedge reg_clk);
        request_time = $realtime;
        -> request_sampled;

        // wait for the acknowledge
        start = reg_cycle;
        while (!reg_ack) begin
            @(posedge reg_clk);
            if (reg_cycle - start > 400) begin
                fail($sformatf("no reg_ack for the held write to 0x%04h", address));
                reg_req <= #(DRIVE_DELAY) 1'b0;
                return;
            end
        end
        $display("[%0d] reg_ack for 0x%04h seen %0d edges after the request, reg_req held %0d more",
                 cycle, address, reg_cycle - start, hold);

        // hold the request, then release it
        repeat (hold) @(posedge reg_clk);
        reg_req <= #(DRIVE_DELAY) 1'b0;
        start = reg_cycle;
        forever begin
            @(posedge reg_clk);
            if (!reg_ack) begin
                break;
            end
            if (reg_cycle - start > 40) begin
                fail($sformatf("reg_ack stays high after the held write to 0x%04h", address));
                return;
            end
        end
    endtask

    task automatic random_access(output bit completed);
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] read_data;
        case ($urandom_range(5, 0))
            0: address = 16'($urandom_range(4, 0));
            1: address = 16'h0002;
            2: address = 16'($urandom);
            default: address = 16'h0100 + 16'($urandom_range(255, 0));
        endcase
        data = $urandom;
        if (address == 16'h0002 || address == 16'h0001) begin
            data = data & 32'h0000_00FF;
        end
        completed = 0;
        repeat ($urandom_range(3, 0)) @(posedge reg_clk);
        if (!reg_reset_done) begin
            access($urandom_range(1, 0), address, data, 0, 1, read_data, completed);
        end
    endtask

    task automatic run_host();
        logic [127:0] entry;
        logic [7:0] op;
        logic [15:0] x;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] read_data;
        logic [31:0] mask;
        bit completed;

        for (int index = 1; index < COMMAND_DEPTH; index++) begin
            entry = commands[index];
            op = entry[127:120];
            if (op == OP_END) begin
                break;
            end
            if (entry[119:112] != LANE_HOST) begin
                continue;
            end
            x = entry[111:96];
            a = entry[95:64];
            b = entry[63:32];
            c = entry[31:0];
            case (op)
                OP_NOTE: begin
                    $display("[%0d] %s", cycle, note_text(entry));
                end
                OP_WAIT_BEATS: begin
                    wait_beats(int'(x), int'(a), "host");
                end
                OP_WAIT_CYCLES: begin
                    repeat (a) @(posedge reg_clk);
                end
                OP_SYNC: begin
                    host_sync = int'(a);
                    wait (modem_sync >= int'(a));
                end
                OP_WRITE: begin
                    access(1'b1, a[15:0], b, int'(c), x[0], read_data, completed);
                end
                OP_READ: begin
                    access(1'b0, a[15:0], 0, 0, x[0], read_data, completed);
                    if (completed && (read_data & c) != (b & c)) begin
                        fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h (command %0d)",
                                       a[15:0], read_data, b, c, index));
                    end
                    if (completed && (x & CAPTURE_DROPPED) != 0) begin
                        dropped_register = read_data;
                    end
                    if (completed && (x & TIMESTAMP_LOW) != 0) begin
                        timestamp_observed = read_data;
                        timestamp_expected = b;
                    end
                    if (completed && (x & TIMESTAMP_HIGH) != 0) begin
                        timestamp_observed = timestamp_observed | longint'(read_data) << 32;
                        timestamp_expected = timestamp_expected | longint'(b) << 32;
                        if (timestamp_observed - timestamp_expected > dropped_timestamps) begin
                            dropped_timestamps = timestamp_observed - timestamp_expected;
                        end
                    end
                end
                OP_READ_EITHER: begin
                    mask = x == 0 ? 32'hFFFF_FFFF : 32'(x);
                    access(1'b0, a[15:0], 0, 0, 1'b0, read_data, completed);
                    if ((read_data & mask) != (b & mask) && (read_data & mask) != (c & mask)) begin
                        fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h or 0x%08h (command %0d)",
                                       a[15:0], read_data & mask, b & mask, c & mask, index));
                    end
                end
                OP_WAIT_CORE_RELEASE: begin
                    @(posedge rst_n);
                    @(posedge reg_clk);
                end
                OP_WAIT_REG_RESET: begin
                    if (x == 0) begin
                        @(negedge reg_rst_n);
                    end else begin
                        wait (reg_rst_n);
                        @(posedge reg_clk);
                        wait_port_ready();
                    end
                end
                OP_RAW_REQUEST: begin
                    @(posedge reg_clk);
                    reg_req <= #(DRIVE_DELAY) 1'b1;
                    reg_we <= #(DRIVE_DELAY) 1'b1;
                    reg_addr <= #(DRIVE_DELAY) a[15:0];
                    reg_wdata <= #(DRIVE_DELAY) b;
                    repeat (x) begin
                        @(posedge reg_clk);
                        if (reg_ack) begin
                            fail("reg_ack for a request raised in a register reset");
                        end
                    end
                    reg_req <= #(DRIVE_DELAY) 1'b0;
                end
                OP_HELD_WRITE: begin
                    held_write(a[15:0], b, int'(x));
                end
                OP_RANDOM_HOST: begin
                    int count;
                    count = 0;
                    reg_reset_done = 0;
                    while (!reg_reset_done) begin
                        random_access(completed);
                        count++;
                        if (count > int'(a) * 4) begin
                            fail("random accesses ran out before the reset");
                            break;
                        end
                    end
                    $display("[%0d] %0d random accesses", cycle, count);
                    wait_port_ready();
                end
                default: begin
                    fail($sformatf("command %0d: opcode 0x%02h is not a host command", index, op));
                end
            endcase
        end
        host_done = 1;
    endtask

    // Modem, converter and resets

    task automatic wait_beats(input int target_epoch, input int target, input string lane);
        forever begin
            @(posedge clk);
            if (epoch > target_epoch) begin
                fail($sformatf("%s lane waited for beat %0d of epoch %0d, now in epoch %0d", lane, target, target_epoch, epoch));
                return;
            end
            if (epoch == target_epoch && accepted >= target) begin
                return;
            end
        end
    endtask

    task automatic assert_core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        $display("[%0d] rst_n asserted", cycle);
    endtask

    // release after the given number of rising edges with the reset low
    task automatic release_core_reset(input int length);
        wait (core_low >= length);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    // Assert rst_n a given time after the edge that first samples a held
    // write, or after its reg_ack rises, and check that reg_ack rose on the
    // intended side of the reset. The converter must be idle, because the
    // block checker expects no block to cross this reset.
    task automatic core_reset_at(input int reference, input int length, input real delay, input int window);
        real fall;
        real rise;

        reset_minimum = next_block;
        reset_next = next_block;
        if (reference == FROM_ACK) begin
            @(posedge reg_ack);
        end else begin
            @(request_sampled);
        end
        #(delay);
        rst_n = 1'b0;
        fall = $realtime;
        if (reference == FROM_ACK) begin
            $display("[%0d] rst_n asserted %.3f ns after reg_ack rose", cycle, delay);
        end else begin
            $display("[%0d] rst_n asserted %.3f ns after the request was sampled", cycle, delay);
        end
        release_core_reset(length);
        rise = $realtime;
        $display("[%0d] rst_n released after %0d cycles", cycle, length);

        // check the request as the core leaves reset
        repeat (RESET_EDGES + 1) @(posedge clk);
        if (!reg_req) begin
            fail("reg_req fell before the core left reset");
        end

        // check where reg_ack rose
        if (window == ACK_BEFORE_RESET && !(ack_rise_time > request_time && ack_rise_time < fall)) begin
            fail($sformatf("reg_ack was to rise before rst_n fell at %.3f ns, last rise %.3f ns", fall, ack_rise_time));
        end
        if (window == ACK_IN_RESET && !(ack_rise_time > fall && ack_rise_time < rise)) begin
            fail($sformatf("reg_ack was to rise in the reset from %.3f to %.3f ns, last rise %.3f ns", fall, rise, ack_rise_time));
        end
        $display("[%0d] reg_ack rose %.3f ns after the request was sampled, rst_n low from %.3f to %.3f ns after it",
                 cycle, ack_rise_time - request_time, fall - request_time, rise - request_time);
    endtask

    task automatic assert_reg_reset();
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_reset_done = 1;
        $display("[%0d] reg_rst_n asserted", cycle);
    endtask

    task automatic release_reg_reset(input int length);
        wait (reg_low >= length);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
    endtask

    // A late request is sampled at the edge that begins the boundary after
    // the previous bank, the worst case, and so waits for the next one.
    task automatic switch_request(input int flags, input logic wide, input logic [1:0] link, input int bank);
        longint raised;
        longint acknowledged;
        longint full;

        if ((flags & SWITCH_LATE) != 0) begin
            full = bank >= 1 && bank <= BANK_RECORDS ? bank_full_cycle[bank - 1] : -1;
            if (full < 0) begin
                fail($sformatf("late switch: bank %0d is not full yet", bank - 1));
            end
            while (cycle < full + BOUNDARY_EDGES - 1) begin
                @(posedge clk);
            end
        end else begin
            @(posedge clk);
        end
        sw_req <= #(DRIVE_DELAY) 1'b1;
        sw_wide <= #(DRIVE_DELAY) wide;
        sw_link <= #(DRIVE_DELAY) link;
        raised = cycle;
        if ((flags & SWITCH_MEASURE) != 0) begin
            switch_request_cycle = raised;
            switch_pending <= 1;
        end
        $display("[%0d] sw_req for %s", cycle, wide ? $sformatf("wide link %0d", link) : "listen");

        // wait for the acknowledge
        forever begin
            @(posedge clk);
            if (sw_ack) begin
                break;
            end
            if (cycle - raised > 4 * BANK_BEATS + 1000) begin
                fail("no sw_ack for the switch request");
                sw_req <= #(DRIVE_DELAY) 1'b0;
                return;
            end
        end
        acknowledged = cycle;
        sw_req <= #(DRIVE_DELAY) 1'b0;
        $display("[%0d] sw_ack, %0d cycles after the request", cycle, acknowledged - raised);

        // sw_ack rises at the start of the boundary cycle
        if ((flags & SWITCH_ANY_BANK) == 0) begin
            full = bank < BANK_RECORDS ? bank_full_cycle[bank] : -1;
            if (full < 0 || acknowledged != full + BOUNDARY_EDGES + 1) begin
                fail($sformatf("sw_ack seen at edge %0d, expected %0d at the boundary of bank %0d",
                               acknowledged, full + BOUNDARY_EDGES + 1, bank));
            end
        end

        // sw_ack falls at the edge after the one that samples sw_req low
        repeat (2) begin
            @(posedge clk);
            if (!sw_ack) begin
                fail("sw_ack fell before the block saw sw_req low");
            end
        end
        @(posedge clk);
        if (sw_ack) begin
            fail("sw_ack stays high after sw_req fell");
            wait (!sw_ack);
        end
    endtask

    task automatic random_modem(input int cycles);
        longint stop;
        stop = cycle + $urandom_range(cycles, cycles / 2);
        adc_density = $urandom_range(100, 50);
        adc_limit = 32'h7FFF_FFFF;
        adc_mode = ADC_RANDOM;
        while (cycle < stop) begin
            repeat ($urandom_range(1500, 100)) @(posedge clk);
            if (cycle < stop) begin
                switch_request(SWITCH_ANY_BANK, $urandom_range(1, 0), 2'($urandom), 0);
            end
        end
        adc_mode = ADC_OFF;
        $display("[%0d] random traffic ends", cycle);
    endtask

    task automatic run_modem();
        logic [127:0] entry;
        logic [7:0] op;
        logic [15:0] x;
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;

        for (int index = 1; index < COMMAND_DEPTH; index++) begin
            entry = commands[index];
            op = entry[127:120];
            if (op == OP_END) begin
                break;
            end
            if (entry[119:112] != LANE_MODEM) begin
                continue;
            end
            x = entry[111:96];
            a = entry[95:64];
            b = entry[63:32];
            c = entry[31:0];
            case (op)
                OP_WAIT_BEATS: begin
                    wait_beats(int'(x), int'(a), "modem");
                end
                OP_WAIT_CYCLES: begin
                    repeat (a) @(posedge clk);
                end
                OP_SYNC: begin
                    modem_sync = int'(a);
                    wait (host_sync >= int'(a));
                end
                OP_ADC: begin
                    adc_mode = int'(a);
                    adc_density = int'(b);
                    adc_limit = int'(c & 32'h7FFF_FFFF);
                end
                OP_SWITCH: begin
                    switch_request(int'(x), a[0], b[1:0], int'(c));
                end
                OP_CORE_RESET: begin
                    reset_minimum = int'(b);
                    reset_next = int'(c);
                    if (x != 0) begin
                        @(posedge reg_req);
                        repeat (int'(x) - 1) @(posedge clk);
                    end
                    assert_core_reset();
                    release_core_reset(int'(a));
                    $display("[%0d] rst_n released after %0d cycles", cycle, a);
                end
                OP_REG_RESET: begin
                    if (x != 0) begin
                        @(posedge reg_req);
                        repeat (int'(x) - 1) @(posedge reg_clk);
                    end
                    assert_reg_reset();
                    release_reg_reset(int'(a));
                    $display("[%0d] reg_rst_n released after %0d reg_clk cycles", cycle, a);
                end
                OP_BOTH_RESET: begin
                    reset_minimum = int'(b);
                    reset_next = int'(c);
                    if (x != 0) begin
                        @(posedge reg_req);
                        repeat (int'(x) - 1) @(posedge reg_clk);
                    end
                    @(negedge reg_clk);
                    rst_n = 1'b0;
                    reg_rst_n = 1'b0;
                    reg_reset_done = 1;
                    $display("[%0d] both resets asserted", cycle);
                    release_core_reset(CORE_RESET_MINIMUM);
                    release_reg_reset(int'(a));
                    $display("[%0d] both resets released", cycle);
                end
                OP_RANDOM_MODEM: begin
                    random_modem(int'(a));
                end
                OP_CORE_RESET_AT: begin
                    core_reset_at(int'(x), int'(a), real'(b) / 1000.0, int'(c));
                end
                OP_CHECK: begin
                    checking <= a[0];
                    next_block <= int'(b);
                    in_block <= 0;
                end
                default: begin
                    fail($sformatf("command %0d: opcode 0x%02h is not a modem command", index, op));
                end
            endcase
        end
        modem_done = 1;
    endtask

    initial begin
        wait (lanes_started);
        run_host();
    end

    initial begin
        wait (lanes_started);
        run_modem();
    end

    // Figures of the workload

    task automatic measure_figures();
        logic [127:0] entry;
        int change;
        int slots_in_bank;
        longint boundary;

        slots_in_bank = 0;
        for (int index = 0; index < block_count; index++) begin
            entry = block_table[index];
            boundary = bank_full_cycle[entry[79:64]] + BOUNDARY_EDGES;
            if (entry[112]) begin
                slots_in_bank = 0;
                continue;
            end

            // change ahead of the block
            if (int'(entry[35:32]) == START_AFTER_BLOCK) begin
                change = int'(first_row_cycle[index] - last_row_cycle[index - 1]) - 1;
                slots_in_bank++;
            end else begin
                change = int'(first_row_cycle[index] - boundary);
                slots_in_bank = 1;
            end
            if (int'(entry[35:32]) != START_NO_CHANGE && change > change_worst) begin
                change_worst = change;
            end

            // bank boundary to the end of its last read
            if (slots_in_bank == 3) begin
                change = int'(last_row_cycle[index] + 1 - boundary);
                if (change > listen_bank_worst) begin
                    listen_bank_worst = change;
                end
            end
        end
    endtask

    // Run

    initial begin
        logic [127:0] header;
        logic [31:0] identity;
        bit completed;
        int taps;
        string file;

        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        adc_valid = 1'b0;
        adc_i0 = 0;
        adc_q0 = 0;
        adc_i1 = 0;
        adc_q1 = 0;
        sw_req = 1'b0;
        sw_wide = 1'b0;
        sw_link = 2'd0;
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = 0;
        reg_wdata = 0;
        scan_en = 1'b0;
        scan_in = 0;
        watchdog_cycles = 0;
        input_length = 1;
        block_count = 0;

        if (!$value$plusargs("error_limit=%d", error_limit)) begin
            error_limit = ERROR_LIMIT;
        end

        // vectors
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        for (int index = 0; index < COMMAND_DEPTH; index++) begin
            commands[index] = 0;
        end
        file = $sformatf("tests/cases/%s.cmd.hex", test_name);
        $readmemh(file, commands);
        header = commands[0];
        if (header[127:120] != OP_HEADER) begin
            fail($sformatf("%s has no header", file));
            $finish;
        end
        header_flags = int'(header[111:96]);
        block_count = int'(header[95:64]);
        input_length = int'(header[63:32]);
        watchdog_cycles = longint'(header[31:0]);
        for (int index = 0; index < BLOCK_DEPTH; index++) begin
            block_table[index] = 0;
        end
        if (block_count > 0) begin
            $readmemh($sformatf("tests/cases/%s.blocks.hex", test_name), block_table);
        end
        $readmemh(header_flags >> 8 == 1 ? "tests/cases/input_fullscale.hex" : "tests/cases/input_tones.hex", input_beats);
        $display("test %s: %0d blocks expected, watchdog %0d cycles, clk %.3f ns, reg_clk %.4f ns",
                 test_name, block_count, watchdog_cycles, clk_period, reg_period);

        // both resets at their minimum length from the start state
        release_core_reset(CORE_RESET_MINIMUM);
        release_reg_reset(REG_RESET_MINIMUM);
        $display("[%0d] resets released", cycle);

        // identity and first-stage length
        access(1'b0, 16'h0000, 0, 0, 1'b0, identity, completed);
        taps = int'(identity[15:8]);
        $display("[%0d] ID 0x%08h, first stage %0d taps", cycle, identity, taps);
        if (identity[31:16] != 16'hDFE7 || identity[7:0] != 8'h01 || !(taps == 3 || taps == 7 || taps == 11)) begin
            fail($sformatf("ID reads 0x%08h", identity));
            $finish;
        end
        for (int index = 0; index < BEAT_DEPTH; index++) begin
            expected_beats[index] = 0;
        end
        if (block_count > 0) begin
            $readmemh($sformatf("tests/cases/%s.t%0d.hex", test_name, taps), expected_beats);
        end

        lanes_started = 1;
        wait (host_done && modem_done);
        repeat (20) @(posedge clk);

        // blocks left over
        if (checking && (in_block || next_block != block_count)) begin
            fail($sformatf("%0d of %0d blocks seen", next_block, block_count));
        end
        $display("[%0d] %0d blocks checked, %0d register accesses, longest access %0d reg_clk edges",
                 cycle, blocks_checked, accesses, longest_access);

        if ((header_flags & PRINT_FIGURES) != 0) begin
            measure_figures();
            $display("FIGURE context_change_cycles %0d", change_worst);
            $display("FIGURE switch_cycles %0d", switch_worst);
            $display("FIGURE listen_bank_cycles %0d", listen_bank_worst);
            $display("FIGURE dropped_samples %0d", dropped_register > dropped_timestamps ? dropped_register : dropped_timestamps);
            if (change_worst < 0 || change_worst > CHANGE_LIMIT) begin
                fail($sformatf("context change of %0d cycles, bound %0d", change_worst, CHANGE_LIMIT));
            end
            if (switch_worst < 0 || switch_worst > SWITCH_LIMIT) begin
                fail($sformatf("switch of %0d cycles, bound %0d", switch_worst, SWITCH_LIMIT));
            end
            if (listen_bank_worst < 0 || listen_bank_worst > LISTEN_BANK_LIMIT) begin
                fail($sformatf("listen bank of %0d cycles, bound %0d", listen_bank_worst, LISTEN_BANK_LIMIT));
            end
            if (dropped_register != 0 || dropped_timestamps != 0) begin
                fail("samples dropped");
            end
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
