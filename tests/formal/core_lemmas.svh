// -----------------------------------------------------------------------------
// core_lemmas.svh : invariants of the frame control and readout engine
// -----------------------------------------------------------------------------

    logic [2:0] fc_state;
    logic [1:0] phase;
    logic [9:0] beat;
    logic [2:0] rv;
    logic [2:0] rl;
    logic [2:0] fifo_count;
    logic [1:0] rp;
    logic [1:0] wp;
    logic       placed;
    logic       ro_v;
    logic       ro_l;
    logic [2:0] outstanding;
    logic       pending;
    logic [3:0] rv_count;
    logic [3:0] held;

    assign fc_state    = `CORE.u_control.state;
    assign phase       = `CORE.u_readout.phase;
    assign beat        = `CORE.u_readout.beat_index;
    assign rv          = `CORE.u_readout.return_valid;
    assign rl          = `CORE.u_readout.return_last;
    assign fifo_count  = `CORE.u_readout.fifo_count;
    assign rp          = `CORE.u_readout.read_pointer;
    assign wp          = `CORE.u_readout.write_pointer;
    assign placed      = `CORE.u_readout.header_placed;
    assign ro_v        = `CORE.u_readout.ro_valid;
    assign ro_l        = `CORE.u_readout.ro_last;
    assign outstanding = `CORE.u_readout.outstanding;
    assign pending     = `CORE.u_control.publish_pending;
    assign rv_count    = 4'(rv[0]) + 4'(rv[1]) + 4'(rv[2]);
    assign held        = placed ? 4'(ro_v) : 4'd1;

    localparam logic [2:0] FC_CLEAR = 3'd0, FC_ARMED = 3'd1, FC_ACCUM = 3'd2, FC_DRAIN = 3'd3, FC_READOUT = 3'd4;
    localparam logic [1:0] PH_IDLE = 2'd0, PH_CLEAR = 2'd1, PH_RECORD = 2'd2;

    always_comb begin
        begin
            assert (fc_state <= FC_READOUT);
            assert (phase != 2'd3);
            assert (outstanding <= 3'd5);
            assert (wp == rp + 2'(fifo_count));
            assert (fifo_count <= 3'd4);

            // engine against frame control
            if (fc_state == FC_ARMED || fc_state == FC_ACCUM || fc_state == FC_DRAIN) assert (phase == PH_IDLE);
            if (fc_state == FC_CLEAR) assert (phase != PH_RECORD);
            if (fc_state == FC_READOUT) assert (phase != PH_CLEAR);
            if (fc_state == FC_READOUT && pending) assert (phase == PH_RECORD && !placed);
            if (pending) assert (fc_state != FC_ARMED && fc_state != FC_ACCUM);

            // idle and clearing engine holds nothing
            if (phase != PH_RECORD) assert (!ro_v && fifo_count == 0 && rv == 0 && outstanding == 0 && !placed);
            if (phase == PH_CLEAR) assert (beat[9:7] == 3'd0);
            if (phase == PH_IDLE) assert (beat == 10'd0 || beat == 10'd128 || beat == 10'd512);

            // record bookkeeping
            if (phase == PH_RECORD) begin
                assert (beat <= 10'd512);
                assert (4'(outstanding) == rv_count + 4'(fifo_count) + held);
                if (!placed) assert (!ro_v);
                if (placed && !ro_v) assert (fifo_count == 0);
                for (int i = 0; i < 3; i++) begin
                    if (rv[i] && rl[i]) begin
                        assert (beat == 10'd512);
                        for (int j = 0; j < i; j++) assert (!rv[j]);
                    end
                end
                for (int e = 0; e < 4; e++) begin
                    logic [1:0] offset;
                    offset = 2'(e) - rp;
                    if ({1'b0, offset} < fifo_count && `CORE.u_readout.fifo[e][128]) begin
                        assert (beat == 10'd512 && rv == 0 && 2'(e) == 2'(wp - 2'd1));
                    end
                end
                if (placed && ro_v && ro_l) assert (beat == 10'd512 && rv == 0 && fifo_count == 0);
            end
        end
    end
