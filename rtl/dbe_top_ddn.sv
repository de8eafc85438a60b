// ----------------------------------------------------------------------------
// dbe_top_ddn.sv : notification merge of the slices onto the DDN port
// ----------------------------------------------------------------------------

module dbe_top_ddn
  import dbe_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // Slices
  input  logic [SLICES-1:0]                slice_ntf_valid,
  input  logic [SLICES-1:0][DDN_BITS-1:0]  slice_ntf_data,
  output logic [SLICES-1:0]                slice_ntf_ready,
  input  logic [SLICES-1:0]                clocked,

  // DDN port
  output logic                             ddn_valid,
  output logic [DDN_BITS-1:0]              ddn_data,
  input  logic                             ddn_ready
);

  localparam int GROUPS       = 2;
  localparam int GROUP_SLICES = SLICES / GROUPS;

  // ==========================================================================
  // Input buffers at the slice boundary
  // ==========================================================================
  logic [SLICES-1:0]               input_push;
  logic [SLICES-1:0]               input_pop;
  logic [SLICES-1:0][DDN_BITS-1:0] input_head;
  logic [SLICES-1:0]               input_valid;
  logic [SLICES-1:0]               input_room;
  logic [SLICES-1:0][1:0]          input_count;
  logic [SLICES-1:0]               ready_late;

  // A record may land on the two cycles after ntf_ready falls, so ready stays
  // high only while the buffer has room for both and for the one it allows.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_input
    logic [1:0] count_next;
    logic [1:0] pending;

    assign input_push[slice] = slice_ntf_valid[slice] & clocked[slice];
    assign count_next        = input_count[slice] + 2'(input_push[slice]) - 2'(input_pop[slice]);
    assign pending           = 2'(slice_ntf_ready[slice]) + 2'(ready_late[slice]);

    dbe_top_fifo #(
      .WIDTH      (DDN_BITS),
      .DEPTH      (2),
      .COUNT_BITS (2),
      .GATED      (1'b1)
    ) u_buffer (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (input_push[slice]),
      .push_data (slice_ntf_data[slice]),
      .pop       (input_pop[slice]),
      .head_data (input_head[slice]),
      .not_empty (input_valid[slice]),
      .not_full  (input_room[slice]),
      .count     (input_count[slice])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        slice_ntf_ready[slice] <= 1'b0;
        ready_late[slice]      <= 1'b0;
      end else begin
        slice_ntf_ready[slice] <= (3'(count_next) + 3'(pending)) <= 3'd1;
        ready_late[slice]      <= slice_ntf_ready[slice];
      end
    end
  end

  // ==========================================================================
  // Group stage, one per band
  // ==========================================================================
  logic [GROUPS-1:0]               group_valid;
  logic [GROUPS-1:0][DDN_BITS-1:0] group_data;
  logic [GROUPS-1:0]               group_ready;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [GROUP_SLICES-1:0] request;
    logic [GROUP_SLICES-1:0] pick;
    logic [GROUP_SLICES-1:0] last;
    logic [DDN_BITS-1:0]     pick_data;
    logic                    in_ready;

    // Group 0 takes slices 0 to 3 in the north band, group 1 slices 4 to 7
    for (genvar member = 0; member < GROUP_SLICES; member++) begin : gen_member
      localparam int SLICE = group * GROUP_SLICES + member;

      assign request[member]  = input_valid[SLICE];
      assign input_pop[SLICE] = pick[member] & in_ready;
    end

    dbe_top_arbiter #(
      .WIDTH (GROUP_SLICES)
    ) u_arbiter (
      .request (request),
      .last    (last),
      .grant   (pick)
    );

    always_comb begin
      pick_data = '0;
      for (int member = 0; member < GROUP_SLICES; member++) begin
        pick_data = pick_data |
                    (input_head[group * GROUP_SLICES + member] & {DDN_BITS{pick[member]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        last <= GROUP_SLICES'(1) << (GROUP_SLICES - 1);
      end else if (request != '0 && in_ready) begin
        last <= pick;
      end
    end

    dbe_top_skid #(
      .WIDTH (DDN_BITS)
    ) u_skid (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (request != '0),
      .in_data   (pick_data),
      .in_ready  (in_ready),
      .out_valid (group_valid[group]),
      .out_data  (group_data[group]),
      .out_ready (group_ready[group])
    );
  end

  // ==========================================================================
  // Port stage
  // ==========================================================================
  logic [GROUPS-1:0]   port_pick;
  logic [GROUPS-1:0]   port_last;
  logic [DDN_BITS-1:0] port_data;
  logic                port_in_ready;

  dbe_top_arbiter #(
    .WIDTH (GROUPS)
  ) u_arbiter (
    .request (group_valid),
    .last    (port_last),
    .grant   (port_pick)
  );

  assign port_data   = (group_data[0] & {DDN_BITS{port_pick[0]}}) |
                       (group_data[1] & {DDN_BITS{port_pick[1]}});
  assign group_ready = port_pick & {GROUPS{port_in_ready}};

  always_ff @(posedge clk) begin
    if (reset) begin
      port_last <= GROUPS'(1) << (GROUPS - 1);
    end else if (group_valid != '0 && port_in_ready) begin
      port_last <= port_pick;
    end
  end

  dbe_top_skid #(
    .WIDTH (DDN_BITS)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (group_valid != '0),
    .in_data   (port_data),
    .in_ready  (port_in_ready),
    .out_valid (ddn_valid),
    .out_data  (ddn_data),
    .out_ready (ddn_ready)
  );

endmodule
