// Line packing, buffer macros and read queue shared by the forwarding and placement buffers.
module crf_line_buffer #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  read_slot,
  input  logic                  in_valid,
  input  logic [511:0]          in_data,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic [7:0]            free,
  output logic                  out_valid,
  output logic [511:0]          out_data,
  output logic [SIDE_WIDTH-1:0] out_side,
  input  logic                  out_take,
  output logic                  busy
);

  localparam logic [1:0] FILL_EMPTY = 2'd0;
  localparam logic [1:0] FILL_FIRST = 2'd1;
  localparam logic [1:0] FILL_BOTH = 2'd2;

  // PACKING STATE
  logic [511:0]          line_beat0;
  logic [511:0]          line_beat1;
  logic [1:0]            line_fill;
  logic                  half_written;    // lone first beat already in the macro
  logic [6:0]            write_line;      // line being packed, with wrap bit
  logic [7:0]            commit_ptr;      // beats readable from the macros
  logic [7:0]            read_ptr;
  logic [6:0]            pack_ptr;        // slot of the next incoming beat
  logic [SIDE_WIDTH-1:0] side_mem [128];

  // READ RETURN AND QUEUE
  logic                  return_valid;
  logic                  return_two;
  logic                  return_upper;    // first beat returned is beat 1 of the line
  logic [SIDE_WIDTH-1:0] return_side_first;
  logic [SIDE_WIDTH-1:0] return_side_second;
  logic [511:0]          queue_data [3];
  logic [SIDE_WIDTH-1:0] queue_side [3];
  logic [1:0]            queue_head;
  logic [1:0]            queue_tail;
  logic [1:0]            queue_count;
  logic                  queue_filled;    // queue_count != 0, for the control side
  logic                  queue_select;    // the same, for the 512-bit output select

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // WRITE SLOT
  logic write_slot;
  logic write_full;
  logic write_half;
  logic sram_write;

  assign write_slot = !read_slot;
  assign write_full = write_slot && (line_fill == FILL_BOTH || (line_fill == FILL_FIRST && in_valid));

  // A half line writes all 256 bits of each macro word, so it waits while the old second beat of
  // the same line is still unread (buffer full).
  assign write_half = write_slot && line_fill == FILL_FIRST && !in_valid && !half_written && free != 8'd0;
  assign sram_write = write_full || write_half;

  // READ SLOT
  logic [7:0] available;
  logic       read_two;
  logic       queue_room;
  logic       sram_read;

  assign available = commit_ptr - read_ptr;
  assign read_two = !read_ptr[0] && available[7:1] != 7'd0;
  assign queue_room = read_two ? queue_count <= 2'd1 : queue_count <= 2'd2;
  assign sram_read = read_slot && available != 8'd0 && queue_room;

  // MACROS
  logic                 sram_enable;
  logic [5:0]           sram_addr;
  logic [3:0][255:0]    sram_wdata;
  logic [3:0][255:0]    sram_rdata;

  assign sram_enable = (sram_write || sram_read) && !reset;
  assign sram_addr = read_slot ? read_ptr[6:1] : write_line[5:0];

  for (genvar i = 0; i < 4; i++) begin : g_slice
    assign sram_wdata[i][127:0] = line_beat0[128*i +: 128];
    assign sram_wdata[i][255:128] = (line_fill == FILL_FIRST) ? in_data[128*i +: 128] : line_beat1[128*i +: 128];

    crf_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (sram_enable),
      .we    (write_slot),
      .addr  (sram_addr),
      .wdata (sram_wdata[i]),
      .rdata (sram_rdata[i])
    );
  end

  // LINE REGISTER
  always_ff @(posedge clk) begin
    if (in_valid && line_fill != FILL_FIRST) begin
      line_beat0 <= in_data;
    end
    if (in_valid && read_slot && line_fill == FILL_FIRST) begin
      line_beat1 <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_fill <= FILL_EMPTY;
      half_written <= 1'b0;
      write_line <= '0;
      commit_ptr <= '0;
      pack_ptr <= '0;
    end else begin
      if (write_slot) begin
        if (line_fill == FILL_BOTH || line_fill == FILL_EMPTY) begin
          line_fill <= in_valid ? FILL_FIRST : FILL_EMPTY;
        end else if (in_valid) begin
          line_fill <= FILL_EMPTY;
        end
      end else if (in_valid) begin
        line_fill <= (line_fill == FILL_EMPTY) ? FILL_FIRST : FILL_BOTH;
      end

      if (in_valid && line_fill != FILL_FIRST) begin
        half_written <= 1'b0;
      end else if (write_half) begin
        half_written <= 1'b1;
      end

      if (write_full) begin
        write_line <= write_line + 7'd1;
        commit_ptr <= {write_line + 7'd1, 1'b0};
      end else if (write_half) begin
        commit_ptr <= {write_line, 1'b1};
      end

      if (in_valid) begin
        pack_ptr <= pack_ptr + 7'd1;
      end
    end
  end

  // SIDEBAND FLOPS
  always_ff @(posedge clk) begin
    if (in_valid) begin
      side_mem[pack_ptr] <= in_side;
    end
  end

  // READ POINTER AND FREE COUNT
  logic [7:0] read_count;
  logic [7:0] free_after_input;

  assign read_count = read_two ? 8'd2 : 8'd1;
  assign free_after_input = free - {7'd0, in_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr <= '0;
      free <= 8'd128;
    end else begin
      if (sram_read) begin
        read_ptr <= read_ptr + read_count;
      end
      if (sram_read || in_valid) begin
        free <= sram_read ? free_after_input + read_count : free_after_input;
      end
    end
  end

  // READ RETURN
  // The macro output is valid for one cycle only, so both beats are caught in the queue at once.
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read) begin
      return_two <= read_two;
      return_upper <= read_ptr[0];
      return_side_first <= side_mem[read_ptr[6:0]];
      return_side_second <= side_mem[{read_ptr[6:1], 1'b1}];
    end
  end

  logic [511:0] first_data;
  logic [511:0] second_data;

  for (genvar i = 0; i < 4; i++) begin : g_select
    assign first_data[128*i +: 128] = return_upper ? sram_rdata[i][255:128] : sram_rdata[i][127:0];
    assign second_data[128*i +: 128] = sram_rdata[i][255:128];
  end

  // QUEUE
  logic [1:0] second_slot;
  logic [1:0] arrivals;

  assign second_slot = next_slot(queue_tail);
  assign arrivals = return_valid ? (return_two ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (return_valid && queue_tail == 2'(k)) begin
        queue_data[k] <= first_data;
        queue_side[k] <= return_side_first;
      end else if (return_valid && return_two && second_slot == 2'(k)) begin
        queue_data[k] <= second_data;
        queue_side[k] <= return_side_second;
      end
    end
  end

  logic [1:0] count_after_arrivals;
  logic [1:0] count_after_take;

  assign count_after_arrivals = queue_count + arrivals;
  assign count_after_take = count_after_arrivals - 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_filled <= 1'b0;
      queue_select <= 1'b0;
    end else begin
      if (out_take) begin
        queue_head <= next_slot(queue_head);
      end
      if (return_valid) begin
        queue_tail <= return_two ? next_slot(second_slot) : second_slot;
      end
      if (return_valid || out_take) begin
        queue_count <= out_take ? count_after_take : count_after_arrivals;
        queue_filled <= out_take ? count_after_take != 2'd0 : count_after_arrivals != 2'd0;
        queue_select <= out_take ? count_after_take != 2'd0 : count_after_arrivals != 2'd0;
      end
    end
  end

  // OUTPUT
  logic [511:0]          head_data;
  logic [SIDE_WIDTH-1:0] head_side;

  always_comb begin
    case (queue_head)
      2'd1: begin
        head_data = queue_data[1];
        head_side = queue_side[1];
      end
      2'd2: begin
        head_data = queue_data[2];
        head_side = queue_side[2];
      end
      default: begin
        head_data = queue_data[0];
        head_side = queue_side[0];
      end
    endcase
  end

  assign out_valid = queue_filled || return_valid;
  assign out_data = queue_select ? head_data : first_data;
  assign out_side = queue_select ? head_side : return_side_first;

  assign busy = line_fill == FILL_BOTH || (line_fill == FILL_FIRST && !half_written) || available != 8'd0 || out_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!out_take || out_valid);
      assert (!(read_slot && line_fill == FILL_BOTH));
      assert (!(in_valid && free == 8'd0));
      assert (!(sram_read && sram_write));
    end
  end

endmodule
