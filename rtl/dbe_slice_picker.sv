// ----------------------------------------------------------------------------
// dbe_slice_picker.sv : round-robin pick from a context bitmap
// ----------------------------------------------------------------------------

module dbe_slice_picker #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             take,
  output logic             pick_valid,
  output logic [7:0]       pick_index
);

  localparam int GROUPS = WIDTH / 16;

  function automatic logic [3:0] first_of(input logic [15:0] bits);
    first_of = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_of = 4'(i);
      end
    end
  endfunction

  logic [7:0]        pointer;
  logic [GROUPS-1:0] any_all;
  logic [GROUPS-1:0] any_above;
  logic [3:0]        first_all   [GROUPS];
  logic [3:0]        first_above [GROUPS];
  logic              stage_valid;
  logic [7:0]        stage_index;
  logic [WIDTH-1:0]  remaining;
  logic [7:0]        start;

  // The bit taken in this cycle is cleared in the bitmap only at the edge, so
  // it is masked here to give a fresh pick every second cycle.
  always_comb begin
    remaining = request;
    if (take) begin
      remaining[stage_index] = 1'b0;
    end
  end

  assign start = take ? stage_index : pointer;

  // ==========================================================================
  // Level one: a priority encoder per group of sixteen
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [15:0] group_bits;
      logic [15:0] above_bits;
      group_bits = remaining[g*16 +: 16];
      above_bits = '0;
      if (g > int'(start[7:4])) begin
        above_bits = group_bits;
      end else if (g == int'(start[7:4])) begin
        above_bits = group_bits & ~((16'd2 << start[3:0]) - 16'd1);
      end
      any_all[g]     <= |group_bits;
      any_above[g]   <= |above_bits;
      first_all[g]   <= first_of(group_bits);
      first_above[g] <= first_of(above_bits);
    end
  end

  // ==========================================================================
  // Level two: pick the group, above the pointer first
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_index <= '0;
    end else begin
      logic [GROUPS-1:0] groups;
      logic [3:0]        group;
      logic              above;
      above  = |any_above;
      groups = above ? any_above : any_all;
      group  = '0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (groups[g]) begin
          group = 4'(g);
        end
      end
      stage_valid <= |any_all;
      stage_index <= {group, above ? first_above[group] : first_all[group]};
    end
  end

  // ==========================================================================
  // Round-robin pointer
  // ==========================================================================
  logic taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 8'(WIDTH - 1);
      taken   <= 1'b0;
    end else begin
      taken <= take;
      if (take) begin
        pointer <= stage_index;
      end
    end
  end

  // A taken bit can show once more in the next cycle, so that repeat is
  // refused. A bit masked off by its owner meanwhile is checked again there.
  assign pick_valid = stage_valid & ~(taken & (pointer == stage_index));
  assign pick_index = stage_index;

endmodule
