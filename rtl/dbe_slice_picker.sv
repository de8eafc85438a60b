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
  logic              taken;
  logic              taken_late;
  logic [7:0]        start;
  logic [GROUPS-1:0] any_all;
  logic [3:0]        first_all [GROUPS];
  logic              any_start;
  logic [3:0]        first_start;
  logic [3:0]        start_group;
  logic              stage_valid;
  logic [7:0]        stage_index;

  assign start = take ? stage_index : pointer;

  // ==========================================================================
  // Level one: every group, and the start group above the pointer
  // ==========================================================================
  always_ff @(posedge clk) begin
    logic [15:0] start_bits;
    start_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      any_all[g]   <= |request[g*16 +: 16];
      first_all[g] <= first_of(request[g*16 +: 16]);
      if (g == int'(start[7:4])) begin
        start_bits = request[g*16 +: 16];
      end
    end
    start_bits  = start_bits & ~((16'd2 << start[3:0]) - 16'd1);
    any_start   <= |start_bits;
    first_start <= first_of(start_bits);
    start_group <= start[7:4];
  end

  // ==========================================================================
  // Level two: the start group, then the groups above it, then from group 0
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_index <= '0;
    end else begin
      logic [GROUPS-1:0] above;
      logic [GROUPS-1:0] groups;
      logic [3:0]        group;
      for (int g = 0; g < GROUPS; g++) begin
        above[g] = any_all[g] & (g > int'(start_group));
      end
      groups = (|above) ? above : any_all;
      group  = '0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (groups[g]) begin
          group = 4'(g);
        end
      end
      stage_valid <= any_start | (|any_all);
      stage_index <= any_start ? {start_group, first_start} : {group, first_all[group]};
    end
  end

  // ==========================================================================
  // Round-robin pointer
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer    <= 8'(WIDTH - 1);
      taken      <= 1'b0;
      taken_late <= 1'b0;
    end else begin
      taken      <= take;
      taken_late <= taken;
      if (take) begin
        pointer <= stage_index;
      end
    end
  end

  // The level-one registers still hold a taken bit for two cycles. It can
  // come out again only while it is the last bit taken, so that is refused.
  assign pick_valid = stage_valid & ~((taken | taken_late) & (pointer == stage_index));
  assign pick_index = stage_index;

endmodule
