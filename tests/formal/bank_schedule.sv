// Bank schedule proof harness

module bank_schedule (
    input  logic        clk,
    input  logic        rst,
    input  logic        adc_valid,
    input  logic [11:0] adc_i0,
    input  logic [11:0] adc_q0,
    input  logic [11:0] adc_i1,
    input  logic [11:0] adc_q1,
    input  logic        sw_req,
    input  logic        sw_wide,
    input  logic [1:0]  sw_link,
    input  logic        access_start,
    input  logic        access_write,
    input  logic [15:0] access_address,
    input  logic [31:0] access_write_data
);

    localparam logic [1:0] BANK_FREE = 2'd0;
    localparam logic [1:0] BANK_FILLING = 2'd1;
    localparam logic [1:0] BANK_FULL = 2'd2;
    localparam logic [1:0] BANK_IN_USE = 2'd3;
    localparam logic [1:0] STATE_WAIT = 2'd0;
    localparam logic [1:0] STATE_RUN = 2'd1;
    localparam logic [1:0] STATE_DRAIN = 2'd2;

    // A slot takes a change and 256 reads. The filling bank holds at most
    // one beat when three slots start, so it holds at most RELEASE_FILL
    // beats when the bank is released.
    localparam int LAST_STEP = dfe_pkg::CHANGE_CYCLES + 255;
    localparam int SLOT_CYCLES = LAST_STEP + 1;
    localparam int RUN_SLACK = 2 * SLOT_CYCLES + 1;
    localparam int RELEASE_FILL = RUN_SLACK + 1 + LAST_STEP;
    localparam int DRAIN_LAST = 15;

    logic         bank_ready;
    logic         bank_contiguous;
    logic [63:0]  bank_timestamp;
    logic         bank_take;
    logic         bank_release;
    logic         read_enable;
    logic         read_first;
    logic [7:0]   read_row;
    logic         row_valid;
    logic         row_first;
    logic [191:0] row_data;
    logic         overrun;
    logic [31:0]  dropped_samples;
    logic [3:0]   listen_set;
    logic [3:0]   listen_valid;
    logic [3:0]   wide_valid;
    logic [23:0]  listen_masks;
    logic         load;
    logic         load_wide;
    logic [1:0]   load_slot;
    logic         status_idle;
    logic         status_wide;
    logic [1:0]   status_wide_link;
    logic [3:0]   status_listen_set;
    logic         change_start;
    logic         change_save;
    logic [1:0]   change_old_slot;
    logic [1:0]   change_new_slot;
    logic [6:0]   change_restore;
    logic [1:0]   block_link;
    logic [6:0]   block_clear;
    logic         access_done;
    logic [31:0]  access_read_data;
    logic [31:0]  block_freq;
    logic [11:0]  block_offset_i;
    logic [11:0]  block_offset_q;
    logic [15:0]  block_gain_i;
    logic [15:0]  block_gain_q;
    logic [5:0]   block_mask;

    // connect buffer, scheduler and registers as fluting_dfe does
    dfe_buffer u_buffer (
        .clk(clk),
        .rst(rst),
        .adc_valid(adc_valid),
        .adc_i0(adc_i0),
        .adc_q0(adc_q0),
        .adc_i1(adc_i1),
        .adc_q1(adc_q1),
        .bank_ready(bank_ready),
        .bank_contiguous(bank_contiguous),
        .bank_timestamp(bank_timestamp),
        .bank_take(bank_take),
        .bank_release(bank_release),
        .read_enable(read_enable),
        .read_first(read_first),
        .read_row(read_row),
        .row_valid(row_valid),
        .row_first(row_first),
        .row_data(row_data),
        .overrun(overrun),
        .dropped_samples(dropped_samples)
    );

    dfe_control u_control (
        .clk(clk),
        .rst(rst),
        .sw_req(sw_req),
        .sw_wide(sw_wide),
        .sw_link(sw_link),
        .sw_ack(),
        .bank_ready(bank_ready),
        .bank_contiguous(bank_contiguous),
        .bank_take(bank_take),
        .bank_release(bank_release),
        .read_enable(read_enable),
        .read_first(read_first),
        .read_row(read_row),
        .listen_set(listen_set),
        .listen_valid(listen_valid),
        .wide_valid(wide_valid),
        .listen_masks(listen_masks),
        .load(load),
        .load_wide(load_wide),
        .load_slot(load_slot),
        .status_idle(status_idle),
        .status_wide(status_wide),
        .status_wide_link(status_wide_link),
        .status_listen_set(status_listen_set),
        .change_start(change_start),
        .change_save(change_save),
        .change_old_slot(change_old_slot),
        .change_new_slot(change_new_slot),
        .change_restore(change_restore),
        .block_link(block_link),
        .block_clear(block_clear)
    );

    dfe_regs u_regs (
        .clk(clk),
        .rst(rst),
        .access_start(access_start),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_done(access_done),
        .access_read_data(access_read_data),
        .listen_set(listen_set),
        .listen_valid(listen_valid),
        .wide_valid(wide_valid),
        .listen_masks(listen_masks),
        .load(load),
        .load_wide(load_wide),
        .load_slot(load_slot),
        .load_timestamp(bank_timestamp),
        .status_idle(status_idle),
        .status_wide(status_wide),
        .status_wide_link(status_wide_link),
        .status_listen_set(status_listen_set),
        .overrun(overrun),
        .dropped_samples(dropped_samples),
        .block_freq(block_freq),
        .block_offset_i(block_offset_i),
        .block_offset_q(block_offset_q),
        .block_gain_i(block_gain_i),
        .block_gain_q(block_gain_q),
        .block_mask(block_mask)
    );

    // name the state that the invariants read
    logic [1:0] read_state;
    logic [1:0] fill_state;
    logic [1:0] idle_state;
    logic       read_is_fill;
    logic       fill_open;
    logic [9:0] fill_position;
    logic [1:0] state;
    logic [8:0] step;
    logic [2:0] slots_left;
    logic       store;

    assign read_state = u_buffer.bank_state[u_buffer.read_bank];
    assign fill_state = u_buffer.bank_state[u_buffer.fill_bank];
    assign idle_state = u_buffer.bank_state[!u_buffer.read_bank];
    assign read_is_fill = u_buffer.read_bank == u_buffer.fill_bank;
    assign fill_open = fill_state == BANK_FREE || fill_state == BANK_FILLING;
    assign fill_position = u_buffer.fill_position;
    assign state = u_control.state;
    assign step = u_control.step;
    assign slots_left = 3'($countones(u_control.slots_left));
    assign store = u_buffer.store;

    // The core reset comes from a synchronizer, so the first cycle is in reset.
    logic started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (rst);
        end
    end

    always @(posedge clk) begin
        if (started && !rst) begin
            // no beat is dropped, so the DROPPED register and overrun stay 0
            assert (!overrun);
            assert (dropped_samples == 32'd0);

            // a bank is never released while the packer writes it
            assert (!(bank_release && store && read_is_fill));

            // after the first beat since reset every bank starts contiguous
            if (u_buffer.gap) begin
                assert (state == STATE_WAIT && read_is_fill && !u_buffer.fill_bank && fill_position == 10'd0
                        && u_buffer.bank_state[0] == BANK_FREE && u_buffer.bank_state[1] == BANK_FREE);
            end

            // no LISTEN_SET value has four slots
            assert (listen_set != 4'hF);

            // waiting: one bank fills, the other is free, or the filled one is taken now
            if (state == STATE_WAIT) begin
                assert (!bank_take && !bank_release);
                if (read_state == BANK_FULL) begin
                    assert (!read_is_fill && fill_state == BANK_FREE && fill_position == 10'd0);
                end else begin
                    assert (read_is_fill && fill_open && idle_state == BANK_FREE);
                end
            end

            // reading: the other bank fills, with room for what is left to read
            if (state == STATE_RUN) begin
                assert (!bank_release && !read_is_fill && fill_open);
                assert (step <= 9'(LAST_STEP));
                assert (read_state == (bank_take ? BANK_FULL : BANK_IN_USE));
                assert (int'(fill_position) + SLOT_CYCLES * int'(slots_left) <= RUN_SLACK + int'(step));
            end

            // draining: the release cycle first, then the next bank fills
            if (state == STATE_DRAIN) begin
                assert (step <= 9'(DRAIN_LAST));
                if (bank_release) begin
                    assert (step == 9'd0 && !read_is_fill && fill_open);
                    assert (read_state == BANK_FULL || read_state == BANK_IN_USE);
                    assert (bank_take == (read_state == BANK_FULL));
                    assert (int'(fill_position) <= RELEASE_FILL);
                end else begin
                    assert (!bank_take && read_is_fill && fill_open && idle_state == BANK_FREE);
                    assert (int'(fill_position) <= RELEASE_FILL + int'(step));
                end
            end

            // no fourth scheduler state
            assert (state != 2'd3);
        end
    end

endmodule
