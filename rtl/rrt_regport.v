// Register-port handshake from clk_reg into the core clock domain.
module rrt_regport (
    input  wire        clk_reg,
    input  wire        rst_reg,
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        rst_core_n_pin,
    input  wire        scan_mode,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         acc_valid,
    output reg         acc_write,
    output reg  [11:0] acc_addr,
    output reg  [31:0] acc_wdata,
    input  wire [31:0] acc_rdata
);

    localparam [2:0] PORT_IDLE       = 3'd0;
    localparam [2:0] PORT_REQUEST    = 3'd1;    // request level high, no acknowledge yet
    localparam [2:0] PORT_ACKED      = 3'd2;    // reg_ack high, waiting for reg_req to fall
    localparam [2:0] PORT_RELEASE    = 3'd3;    // request level low, waiting for the acknowledge to fall
    localparam [2:0] PORT_CANCEL     = 3'd4;    // core reset seen, waiting for it to end
    localparam [2:0] PORT_CANCEL_ACK = 3'd5;    // cancelled access acknowledged with read data 0
    localparam [2:0] PORT_WAIT_DROP  = 3'd6;    // access ended by a core reset, waiting for reg_req to fall

    // CROSSING FLOPS
    // Only the two levels pass through synchronizers. The hold words and
    // read_hold are sampled by the other side while the handshake keeps them
    // still, so their paths take a max-delay exception instead.
    reg        request_level;       // port side, to u_request_sync
    reg        hold_write;          // port side, sampled into acc_write
    reg [11:0] hold_addr;           // port side, sampled into acc_addr
    reg [31:0] hold_wdata;          // port side, sampled into acc_wdata
    reg        acknowledge_level;   // core side, to u_acknowledge_sync
    reg [31:0] read_hold;           // core side, sampled into reg_rdata

    wire request_synced;
    wire acknowledge_synced;
    wire core_reset_seen;

    rrt_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (clk_core),
        .d   (request_level),
        .q   (request_synced)
    );

    rrt_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk (clk_reg),
        .d   (acknowledge_level),
        .q   (acknowledge_synced)
    );

    rrt_reset_sync u_core_reset_sync (
        .clk       (clk_reg),
        .rst_n     (rst_core_n_pin),
        .scan_mode (scan_mode),
        .rst       (core_reset_seen)
    );

    // PORT SIDE
    // A request that has begun when the core reset is seen is cancelled and
    // acknowledged with read data 0 once the reset ends. A request raised
    // while the reset is seen waits for its end, so an access made just
    // after the reset is not lost.
    reg [2:0] port_state;
    reg [2:0] port_next;
    reg       capture_request;
    reg       capture_read;
    reg       capture_zero;

    always @(*) begin
        port_next = port_state;
        capture_request = 1'b0;
        capture_read = 1'b0;
        capture_zero = 1'b0;
        case (port_state)
            PORT_IDLE: begin
                if (reg_req & ~acknowledge_synced & ~core_reset_seen) begin
                    port_next = PORT_REQUEST;
                    capture_request = 1'b1;
                end
            end
            PORT_REQUEST: begin
                if (core_reset_seen) begin
                    port_next = PORT_CANCEL;
                end else if (acknowledge_synced) begin
                    port_next = PORT_ACKED;
                    capture_read = 1'b1;
                end
            end
            PORT_ACKED: begin
                if (core_reset_seen) begin
                    port_next = PORT_WAIT_DROP;
                end else if (~reg_req) begin
                    port_next = PORT_RELEASE;
                end
            end
            PORT_RELEASE: begin
                if (~acknowledge_synced) begin
                    port_next = PORT_IDLE;
                end
            end
            PORT_CANCEL: begin
                if (~core_reset_seen & ~acknowledge_synced) begin
                    port_next = PORT_CANCEL_ACK;
                    capture_zero = 1'b1;
                end
            end
            PORT_CANCEL_ACK: begin
                if (core_reset_seen) begin
                    port_next = PORT_WAIT_DROP;
                end else if (~reg_req) begin
                    port_next = PORT_IDLE;
                end
            end
            PORT_WAIT_DROP: begin
                if (~reg_req) begin
                    port_next = PORT_IDLE;
                end
            end
            default: begin
                port_next = PORT_IDLE;
            end
        endcase
    end

    wire next_request = (port_next == PORT_REQUEST) | (port_next == PORT_ACKED);
    wire next_ack = (port_next == PORT_ACKED) | (port_next == PORT_RELEASE) | (port_next == PORT_CANCEL_ACK);

    always @(posedge clk_reg) begin
        if (rst_reg) begin
            port_state <= PORT_IDLE;
            request_level <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            port_state <= port_next;
            request_level <= next_request;
            reg_ack <= next_ack & ~core_reset_seen;
        end
    end

    always @(posedge clk_reg) begin
        if (capture_request) begin
            hold_write <= reg_write;
            hold_addr <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    // first capture stage of read_hold
    always @(posedge clk_reg) begin
        if (capture_read) begin
            reg_rdata <= read_hold;
        end else if (capture_zero) begin
            reg_rdata <= 32'd0;
        end
    end

    // CORE SIDE
    // armed is cleared by a reset and by taking a request, and is set only by
    // a low request level, so a request held across a core reset is never
    // taken twice. A request that falls before its read data is captured is
    // not acknowledged.
    reg armed;
    reg read_pending;

    wire take = armed & request_synced & ~acc_valid & ~read_pending & ~acknowledge_level;

    always @(posedge clk_core) begin
        if (rst_core) begin
            armed <= 1'b0;
            acc_valid <= 1'b0;
            read_pending <= 1'b0;
            acknowledge_level <= 1'b0;
        end else begin
            armed <= ~request_synced | (armed & ~take);
            acc_valid <= take;
            read_pending <= acc_valid;
            if (read_pending) begin
                acknowledge_level <= request_synced & ~armed;
            end else if (~request_synced) begin
                acknowledge_level <= 1'b0;
            end
        end
    end

    // first capture stage of the hold words
    always @(posedge clk_core) begin
        if (take) begin
            acc_write <= hold_write;
            acc_addr <= hold_addr;
            acc_wdata <= hold_wdata;
        end
    end

    always @(posedge clk_core) begin
        if (read_pending) begin
            read_hold <= acc_rdata;
        end
    end

endmodule
