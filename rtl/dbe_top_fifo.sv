// ----------------------------------------------------------------------------
// dbe_top_fifo.sv : small register FIFO with registered flags
// ----------------------------------------------------------------------------

module dbe_top_fifo #(
  parameter int WIDTH      = 64,
  parameter int DEPTH      = 2,
  parameter int COUNT_BITS = 2,
  parameter bit GATED      = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic                  not_empty,
  output logic                  not_full,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0] count_next;
  logic [WIDTH-1:0]      entry_value [DEPTH];

  // ==========================================================================
  // Pointers and flags
  // ==========================================================================
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
      not_empty    <= 1'b0;
      not_full     <= 1'b1;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count     <= count_next;
      not_empty <= count_next != '0;
      not_full  <= count_next != COUNT_BITS'(DEPTH);
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic [WIDTH-1:0] stored;
    logic             write;

    assign write = push & write_select[index];

    if (GATED) begin : gen_gated
      logic entry_clock;

      dbe_clock_gate u_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .clk_gated (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= push_data;
      end
    end else begin : gen_plain
      always_ff @(posedge clk) begin
        if (write) begin
          stored <= push_data;
        end
      end
    end

    assign entry_value[index] = stored;
  end

  // Head select
  always_comb begin
    head_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | (entry_value[index] & {WIDTH{read_select[index]}});
    end
  end

endmodule
