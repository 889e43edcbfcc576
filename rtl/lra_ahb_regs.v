// AHB-Lite register slave

module lra_ahb_regs (
    input  wire hclk,
    input  wire hresetn,

    input  wire hsel,
    input  wire [11:0] haddr,
    input  wire [1:0] htrans,
    input  wire hwrite,
    input  wire [2:0] hsize,
    input  wire [31:0] hwdata,
    input  wire hready,
    output wire hreadyout,
    output wire hresp,
    output reg  [31:0] hrdata,

    output reg  cfg_req,
    output reg  [10:0] cfg_data,
    input  wire cfg_ack,

    output reg  status_req,
    input  wire status_ack,
    input  wire [127:0] snapshot,

    input  wire core_ready,
    output reg  ready_seen
);

    localparam [2:0] REG_ID = 3'd0;
    localparam [2:0] REG_CTRL = 3'd1;
    localparam [2:0] REG_DELTA = 3'd2;
    localparam [2:0] REG_STATUS = 3'd3;
    localparam [2:0] REG_MATRICES_IN = 3'd4;
    localparam [2:0] REG_RESULTS_OUT = 3'd5;
    localparam [2:0] REG_SATURATIONS = 3'd6;

    reg enable;
    reg [9:0] delta;
    reg dirty;

    reg data_valid;
    reg data_write;
    reg [2:0] data_index;
    reg error_first;
    reg error_second;

    reg ready_last;
    reg [2:0] settle_count;
    reg [31:0] matrices_in;
    reg [31:0] results_out;
    reg [31:0] saturations;
    reg [31:0] zero_pivots;

    wire cfg_ack_sync;
    wire status_ack_sync;
    wire ready_sync;

    wire request;
    wire [2:0] index;
    wire writable;
    wire bad;
    wire settled;
    wire launch;
    wire config_busy;

    lra_sync #(.width(1)) u_cfg_ack_sync (
        .clk (hclk),
        .d   (cfg_ack),
        .q   (cfg_ack_sync)
    );

    lra_sync #(.width(1)) u_status_ack_sync (
        .clk (hclk),
        .d   (status_ack),
        .q   (status_ack_sync)
    );

    lra_sync #(.width(1)) u_ready_sync (
        .clk (hclk),
        .d   (core_ready),
        .q   (ready_sync)
    );

    // Decode the address phase
    assign request = hsel & hready & htrans[1];
    assign index = haddr[4:2];
    assign writable = (index == REG_CTRL) | (index == REG_DELTA);
    assign bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | (haddr[11:5] != 7'd0) | (hwrite & ~writable) | (index[2] & ~ready_sync);

    always @(posedge hclk) begin
        if (!hresetn) begin
            data_valid <= 1'b0;
            data_write <= 1'b0;
            data_index <= 3'd0;
            error_first <= 1'b0;
            error_second <= 1'b0;
        end else begin
            data_valid <= request & ~bad;
            data_write <= hwrite;
            data_index <= index;
            error_first <= request & bad;
            error_second <= error_first;
        end
    end

    // Answer ERROR over two cycles, the first one waited
    assign hreadyout = ~error_first;
    assign hresp = error_first | error_second;

    // Write the configuration registers in the data phase
    always @(posedge hclk) begin
        if (!hresetn) begin
            enable <= 1'b1;
            delta <= 10'h300;
        end else if (data_valid & data_write) begin
            if (data_index == REG_CTRL) begin
                enable <= hwdata[0];
            end
            if (data_index == REG_DELTA) begin
                delta <= hwdata[9:0];
            end
        end
    end

    always @(*) begin
        hrdata = 32'd0;
        if (data_valid & ~data_write) begin
            case (data_index)
                REG_ID: hrdata = 32'h4C52_4101;
                REG_CTRL: hrdata = {31'd0, enable};
                REG_DELTA: hrdata = {22'd0, delta};
                REG_STATUS: hrdata = {30'd0, config_busy, ready_sync};
                REG_MATRICES_IN: hrdata = matrices_in;
                REG_RESULTS_OUT: hrdata = results_out;
                REG_SATURATIONS: hrdata = saturations;
                default: hrdata = zero_pivots;
            endcase
        end
    end

    // Open no handshake in the first four cycles after a fabric reset
    // The core may still answer a request that the reset withdrew. Its
    // acknowledge has come and gone within four cycles, so it cannot be
    // taken for the answer to a new request.
    always @(posedge hclk) begin
        if (!hresetn) begin
            settle_count <= 3'd0;
        end else if (!settled) begin
            settle_count <= settle_count + 3'd1;
        end
    end

    assign settled = settle_count[2];

    // Send the configuration after a write, a fabric reset or a core reset
    // A request goes out only while core_ready is seen high, because the core
    // discards every request that it sees while core_ready is low.
    assign launch = settled & ready_sync & dirty & ~cfg_req & ~cfg_ack_sync;
    // Read busy while core_ready is low or has just risen, because the core
    // then holds no configuration and the resend is not yet marked
    assign config_busy = dirty | cfg_req | cfg_ack_sync | ~(ready_sync & ready_last);

    always @(posedge hclk) begin
        if (!hresetn) begin
            dirty <= 1'b1;
            cfg_req <= 1'b0;
            ready_last <= 1'b0;
        end else begin
            ready_last <= ready_sync;
            if ((data_valid & data_write) | (ready_sync & ~ready_last)) begin
                dirty <= 1'b1;
            end else if (launch) begin
                dirty <= 1'b0;
            end
            if (launch) begin
                cfg_req <= 1'b1;
            end else if (cfg_ack_sync) begin
                cfg_req <= 1'b0;
            end
        end
    end

    // cfg_data keeps no reset, so it holds still while the core may be
    // sampling it across a fabric reset
    always @(posedge hclk) begin
        if (hresetn & launch) begin
            cfg_data <= {enable, delta};
        end
    end

    // Acknowledge a low core_ready
    always @(posedge hclk) begin
        if (!hresetn) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= ~ready_sync;
        end
    end

    // Poll the core counters
    always @(posedge hclk) begin
        if (!hresetn) begin
            status_req <= 1'b0;
        end else begin
            status_req <= settled & ~status_ack_sync;
        end
    end

    // Clear the copies while the core is down. A fabric reset keeps them,
    // because the counters live on in the core.
    always @(posedge hclk) begin
        if (!ready_sync) begin
            matrices_in <= 32'd0;
            results_out <= 32'd0;
            saturations <= 32'd0;
            zero_pivots <= 32'd0;
        end else if (status_req & status_ack_sync) begin
            matrices_in <= snapshot[31:0];
            results_out <= snapshot[63:32];
            saturations <= snapshot[95:64];
            zero_pivots <= snapshot[127:96];
        end
    end

endmodule
