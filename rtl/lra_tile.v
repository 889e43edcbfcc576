// LLL tile

module lra_tile #(
    parameter MULTIPLIERS = 3
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [254:0] in_data,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [382:0] out_data,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    localparam FREE = 2'd0;
    localparam LOADED = 2'd1;
    localparam REDUCING = 2'd2;
    localparam REDUCED = 2'd3;

    wire test_enable = test_mode | scan_en;

    // Reset the tile from a register, so that rst_n drives only this register,
    // the input register's flag and the two handshake gates, which take it
    // within the port budgets. The input register takes a word in the first
    // cycle after the reset, while the rest of the tile is still in reset.
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Chains are stitched after synthesis
    assign scan_out = 2'b00;

    // Input register
    reg         input_full;
    reg [254:0] input_word;

    assign in_ready = rst_n & ~input_full;

    // Output register handshake
    reg output_full;

    assign out_valid = rst_n & output_full;

    // Units
    wire        load_start;
    wire        load_busy;
    wire        load_done;
    reg         load_bank;

    wire        engine_start;
    wire        engine_busy;
    wire        engine_bank;
    wire        engine_last;

    wire        unload_start;
    wire        unload_busy;
    wire        unload_done;
    reg         unload_bank;

    reg         reduce_bank;
    reg  [1:0]  state [0:1];

    assign load_start = input_full && !load_busy && (state[load_bank] == FREE);
    assign engine_start = (state[reduce_bank] == LOADED) && (!engine_busy || engine_last);
    assign unload_start = !unload_busy && !output_full && (state[unload_bank] == REDUCED);

    // Bank states and pointers
    integer b;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_full <= 1'b0;
        end else if (in_valid && in_ready) begin
            input_full <= 1'b1;
        end else if (load_done) begin
            input_full <= 1'b0;
        end
        if (in_valid && in_ready) begin
            input_word <= in_data;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            output_full <= 1'b0;
            load_bank <= 1'b0;
            reduce_bank <= 1'b0;
            unload_bank <= 1'b0;
            state[0] <= FREE;
            state[1] <= FREE;
        end else begin
            if (unload_done) begin
                output_full <= 1'b1;
            end else if (out_valid && out_ready) begin
                output_full <= 1'b0;
            end

            for (b = 0; b < 2; b = b + 1) begin
                if (load_done && load_bank == b) begin
                    state[b] <= LOADED;
                end
                if (engine_start && reduce_bank == b) begin
                    state[b] <= REDUCING;
                end
                if (engine_last && engine_bank == b) begin
                    state[b] <= REDUCED;
                end
                if (unload_done && unload_bank == b) begin
                    state[b] <= FREE;
                end
            end

            if (load_done) begin
                load_bank <= ~load_bank;
            end
            if (engine_start) begin
                reduce_bank <= ~reduce_bank;
            end
            if (unload_done) begin
                unload_bank <= ~unload_bank;
            end
        end
    end

    // Register file
    wire [5:0]   engine_u_we;
    wire [311:0] engine_u_wd;
    wire [3:0]   engine_d_we;
    wire [111:0] engine_d_wd;
    wire [3:0]   engine_t_we;
    wire [319:0] engine_t_wd;
    wire         engine_zero_pivots_we;
    wire [3:0]   engine_zero_pivots_wd;
    wire         engine_saturations_we;
    wire [5:0]   engine_saturations_wd;
    wire [311:0] engine_u;
    wire [111:0] engine_d;
    wire [319:0] engine_t;
    wire [30:0]  engine_side;
    wire [3:0]   engine_zero_pivots;
    wire [5:0]   engine_saturations;
    wire [23:0]  next_mu;

    wire [5:0]   load_u_we;
    wire [311:0] load_u_wd;
    wire [3:0]   load_d_we;
    wire [111:0] load_d_wd;
    wire [3:0]   load_t_we;
    wire [319:0] load_t_wd;
    wire         load_side_we;
    wire [30:0]  load_side_wd;
    wire         load_zero_pivots_we;
    wire [3:0]   load_zero_pivots_wd;
    wire         load_saturations_we;
    wire [5:0]   load_saturations_wd;

    wire [311:0] unload_u;
    wire [111:0] unload_d;
    wire [319:0] unload_t;
    wire [30:0]  unload_side;
    wire [3:0]   unload_zero_pivots;
    wire [5:0]   unload_saturations;

    lra_tile_regfile u_regfile (
        .clk                   (clk),
        .test_enable           (test_enable),
        .engine_busy           (engine_busy),
        .engine_bank           (engine_bank),
        .engine_u_we           (engine_u_we),
        .engine_u_wd           (engine_u_wd),
        .engine_d_we           (engine_d_we),
        .engine_d_wd           (engine_d_wd),
        .engine_t_we           (engine_t_we),
        .engine_t_wd           (engine_t_wd),
        .engine_zero_pivots_we (engine_zero_pivots_we),
        .engine_zero_pivots_wd (engine_zero_pivots_wd),
        .engine_saturations_we (engine_saturations_we),
        .engine_saturations_wd (engine_saturations_wd),
        .engine_u              (engine_u),
        .engine_d              (engine_d),
        .engine_t              (engine_t),
        .engine_side           (engine_side),
        .engine_zero_pivots    (engine_zero_pivots),
        .engine_saturations    (engine_saturations),
        .next_bank             (reduce_bank),
        .next_mu               (next_mu),
        .load_bank             (load_bank),
        .load_u_we             (load_u_we),
        .load_u_wd             (load_u_wd),
        .load_d_we             (load_d_we),
        .load_d_wd             (load_d_wd),
        .load_t_we             (load_t_we),
        .load_t_wd             (load_t_wd),
        .load_side_we          (load_side_we),
        .load_side_wd          (load_side_wd),
        .load_zero_pivots_we   (load_zero_pivots_we),
        .load_zero_pivots_wd   (load_zero_pivots_wd),
        .load_saturations_we   (load_saturations_we),
        .load_saturations_wd   (load_saturations_wd),
        .unload_bank           (unload_bank),
        .unload_u              (unload_u),
        .unload_d              (unload_d),
        .unload_t              (unload_t),
        .unload_side           (unload_side),
        .unload_zero_pivots    (unload_zero_pivots),
        .unload_saturations    (unload_saturations)
    );

    // Load, with the reciprocal of the boundary cell
    wire        share_busy;
    wire [17:0] share_m;
    wire [18:0] share_q;

    lra_tile_load u_load (
        .clk            (clk),
        .rst_n          (reset_n),
        .start          (load_start),
        .qr             (input_word),
        .busy           (load_busy),
        .done           (load_done),
        .share_busy     (share_busy),
        .share_m        (share_m),
        .share_q        (share_q),
        .u_we           (load_u_we),
        .u_wd           (load_u_wd),
        .d_we           (load_d_we),
        .d_wd           (load_d_wd),
        .t_we           (load_t_we),
        .t_wd           (load_t_wd),
        .side_we        (load_side_we),
        .side_wd        (load_side_wd),
        .zero_pivots_we (load_zero_pivots_we),
        .zero_pivots_wd (load_zero_pivots_wd),
        .saturations_we (load_saturations_we),
        .saturations_wd (load_saturations_wd)
    );

    // Phase engine with size reduction and the Givens array
    lra_tile_phase #(.MULTIPLIERS(MULTIPLIERS)) u_phase (
        .clk            (clk),
        .rst_n          (reset_n),
        .test_enable    (test_enable),
        .start          (engine_start),
        .start_bank     (reduce_bank),
        .start_mu       (next_mu),
        .share_active   (load_busy),
        .share_busy     (share_busy),
        .share_m        (share_m),
        .share_q        (share_q),
        .busy           (engine_busy),
        .bank           (engine_bank),
        .last           (engine_last),
        .u              (engine_u),
        .d              (engine_d),
        .t              (engine_t),
        .side           (engine_side),
        .zero_pivots    (engine_zero_pivots),
        .saturations    (engine_saturations),
        .u_we           (engine_u_we),
        .u_wd           (engine_u_wd),
        .d_we           (engine_d_we),
        .d_wd           (engine_d_wd),
        .t_we           (engine_t_we),
        .t_wd           (engine_t_wd),
        .zero_pivots_we (engine_zero_pivots_we),
        .zero_pivots_wd (engine_zero_pivots_wd),
        .saturations_we (engine_saturations_we),
        .saturations_wd (engine_saturations_wd)
    );

    // Unload into the output register
    lra_tile_unload u_unload (
        .clk         (clk),
        .rst_n       (reset_n),
        .start       (unload_start),
        .busy        (unload_busy),
        .done        (unload_done),
        .u           (unload_u),
        .d           (unload_d),
        .t           (unload_t),
        .side        (unload_side),
        .zero_pivots (unload_zero_pivots),
        .saturations (unload_saturations),
        .result      (out_data)
    );

endmodule
