// Small stream queue whose head is the output register.
module crf_stream_queue #(
    parameter int WIDTH = 64,
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             valid,
    output logic [WIDTH-1:0] data,
    input  logic             ready,
    output logic [2:0]       count        // entries held, head included
);

    localparam int SPARE = DEPTH - 1;
    localparam int POINTER_BITS = $clog2(SPARE);

    logic             head_open;
    logic             spare_take;
    logic             spare_push;
    logic [2:0]       spare_count;
    logic [POINTER_BITS-1:0] spare_read;
    logic [POINTER_BITS-1:0] spare_write;
    logic [WIDTH-1:0] spare_data [SPARE];
    logic [WIDTH-1:0] spare_head;

    assign head_open = !valid || ready;
    assign spare_take = head_open && spare_count != 3'd0;
    assign spare_push = push && (spare_count != 3'd0 || !head_open);
    assign count = spare_count + {2'd0, valid};

    // HEAD
    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= 1'b0;
        end else if (head_open) begin
            valid <= spare_count != 3'd0 || push;
        end
    end

    // The read is written as a select over the entries that exist, because a
    // pointer of two bits could name a fourth entry that is not there.
    always_comb begin
        spare_head = '0;
        for (int i = 0; i < SPARE; i++) begin
            if (spare_read == POINTER_BITS'(i)) begin
                spare_head = spare_data[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (spare_take) begin
            data <= spare_head;
        end else if (head_open && push) begin
            data <= push_data;
        end
    end

    // SPARE ENTRIES
    // The entries do not move, so a stalled port ready reaches only the
    // head and the pointers.
    always_ff @(posedge clk) begin
        if (reset) begin
            spare_count <= 3'd0;
        end else if (spare_push && !spare_take) begin
            spare_count <= spare_count + 3'd1;
        end else if (spare_take && !spare_push) begin
            spare_count <= spare_count - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            spare_read <= '0;
            spare_write <= '0;
        end else begin
            if (spare_take) begin
                spare_read <= spare_read == POINTER_BITS'(SPARE - 1) ? '0 : spare_read + 1'b1;
            end
            if (spare_push) begin
                spare_write <= spare_write == POINTER_BITS'(SPARE - 1) ? '0 : spare_write + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (spare_push) begin
            spare_data[spare_write] <= push_data;
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!spare_push || spare_count < 3'(SPARE) || spare_take);
        end
    end

endmodule
