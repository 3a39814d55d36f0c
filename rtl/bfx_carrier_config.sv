// ============================================================================
// bfx_carrier_config.sv : partition registers and SRAM port arbitration
// ============================================================================

module bfx_carrier_config
  import bfx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // configuration bus
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [11:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  // control and status
  output logic              enable,
  output logic              enable_next,
  output logic              error,
  output logic              active_bank,
  output logic              swap_pending,
  input  logic              swap,
  output logic [31:0]       layer_map,

  // weight SRAMs
  input  logic              fetch_ce,
  input  logic [7:0]        fetch_addr,
  output logic [1:0]        weight_ce,
  output logic [1:0]        weight_we,
  output logic [1:0][7:0]   weight_addr,
  output logic [1:0][127:0] weight_wdata,

  // phasor SRAMs
  input  logic              lane_read,
  input  logic [1:0][7:0]   lane_addr,
  output logic [1:0]        phasor_ce,
  output logic [1:0]        phasor_we,
  output logic [1:0][7:0]   phasor_addr,
  output logic [1:0][31:0]  phasor_wdata,
  input  logic [1:0][31:0]  phasor_rdata
);

  localparam int W = WEIGHT_WIDTH;

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_BANK   = 12'h001;
  localparam logic [11:0] ADDR_PERROR = 12'h002;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       hit_ctrl;
  logic       hit_bank;
  logic       hit_perror;
  logic       hit_layer_next;
  logic       hit_layer_active;
  logic       hit_phasor;
  logic       hit_weight;
  logic       phasor_lane;
  logic       weight_lane;
  logic [5:0] weight_group;
  logic       weight_quad;
  logic [1:0] weight_field;
  logic [3:0] layer_index;

  assign hit_ctrl         = (cfg_addr == ADDR_CTRL);
  assign hit_bank         = (cfg_addr == ADDR_BANK);
  assign hit_perror       = (cfg_addr == ADDR_PERROR);
  assign hit_layer_next   = (cfg_addr[11:4] == 8'h01);
  assign hit_layer_active = (cfg_addr[11:4] == 8'h02);
  assign hit_phasor       = (cfg_addr[11:10] == 2'b00) && (cfg_addr[9] != cfg_addr[8]);
  assign hit_weight       = cfg_addr[11] && !cfg_addr[3] && (cfg_addr[9:4] < 6'(GROUPS));

  assign phasor_lane      = cfg_addr[9];
  assign weight_lane      = cfg_addr[10];
  assign weight_group     = cfg_addr[9:4];
  assign weight_quad      = cfg_addr[2];
  assign weight_field     = cfg_addr[1:0];
  assign layer_index      = cfg_addr[3:0];

  // ==========================================================================
  // Access
  // ==========================================================================

  logic answered;
  logic table_wait;

  logic access;
  logic table_read;
  logic table_write;
  logic weight_write;
  logic commit;
  logic commit_now;
  logic finish;
  logic write_done;

  // the request stays high through the acknowledge cycle
  assign access       = cfg_req && !answered && rst_n;
  assign table_read   = access && !cfg_we && hit_phasor && !enable && !table_wait;
  assign table_write  = access && cfg_we && hit_phasor && !enable;
  assign weight_write = access && cfg_we && hit_weight && !swap_pending;
  assign commit       = weight_write && (weight_field == 2'd3);
  assign commit_now   = commit && !fetch_ce;
  assign finish       = access && !table_read && !(commit && fetch_ce);
  assign write_done   = finish && cfg_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered   <= 1'b0;
      table_wait <= 1'b0;
      cfg_ack    <= 1'b0;
    end else begin
      if (finish) begin
        answered <= 1'b1;
      end else if (!cfg_req) begin
        answered <= 1'b0;
      end
      table_wait <= table_read;
      cfg_ack    <= finish;
    end
  end

  // ==========================================================================
  // Control, bank and errors
  // ==========================================================================

  logic [1:0] perror;
  logic       swap_now;
  logic       refused;
  logic       ignored;
  logic [1:0] cleared;

  assign enable_next = (write_done && hit_ctrl) ? cfg_wdata[0] : enable;

  // a disabled carrier swaps at once
  assign swap_now = swap_pending && (swap || !enable);

  assign refused  = write_done && (hit_weight || hit_layer_next) && swap_pending;
  assign ignored  = write_done && hit_phasor && enable;
  assign cleared  = (write_done && hit_perror) ? cfg_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      active_bank  <= 1'b0;
      swap_pending <= 1'b0;
      perror       <= 2'b00;
    end else begin
      enable       <= enable_next;
      active_bank  <= active_bank ^ swap_now;
      swap_pending <= (swap_pending && !swap_now) || (write_done && hit_bank && !swap_pending);
      perror       <= (perror & ~cleared) | {ignored, refused};
    end
  end

  assign error = |perror;

  // ==========================================================================
  // Layer maps
  // ==========================================================================

  logic [1:0][31:0] layer_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_bank <= '0;
    end else if (write_done && hit_layer_next && !swap_pending) begin
      // Decode the field with constant selects. A variable part-select write
      // leaves a negative-base select in the Yosys netlist, which Verilator
      // reads without the offset.
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 16; i++) begin
          if ((active_bank != 1'(b)) && (layer_index == 4'(i))) begin
            layer_bank[b][2*i +: 2] <= cfg_wdata[1:0];
          end
        end
      end
    end
  end

  assign layer_map = layer_bank[active_bank];

  // ==========================================================================
  // Weight staging and commit
  // ==========================================================================

  logic [1:0][2:0][2*W-1:0] staged;
  logic [1:0][127:0]        commit_word;

  for (genvar l = 0; l < 2; l++) begin : g_stage
    for (genvar f = 0; f < 3; f++) begin : g_field
      logic           field_clk;
      logic [2*W-1:0] field_q;

      bfx_clock_gate u_gate (
        .clk         (clk),
        .enable      (weight_write && (weight_lane == 1'(l)) && (weight_field == 2'(f))),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        field_q <= {cfg_wdata[31 -: W], cfg_wdata[15 -: W]};
      end

      assign staged[l][f] = field_q;
    end

    // the partition reads the top W bits of each half only
    always_comb begin
      commit_word[l] = '0;
      for (int f = 0; f < 3; f++) begin
        commit_word[l][32*f+31 -: W] = staged[l][f][2*W-1:W];
        commit_word[l][32*f+15 -: W] = staged[l][f][W-1:0];
      end
      commit_word[l][127 -: W] = cfg_wdata[31 -: W];
      commit_word[l][111 -: W] = cfg_wdata[15 -: W];
    end

    // lane fetches first, a commit takes the next free cycle
    assign weight_ce[l]    = fetch_ce || (commit_now && (weight_lane == 1'(l)));
    assign weight_we[l]    = commit_now && (weight_lane == 1'(l));
    assign weight_addr[l]  = weight_we[l] ? {!active_bank, weight_group, weight_quad} : fetch_addr;
    assign weight_wdata[l] = commit_word[l];
  end

  // ==========================================================================
  // Phasor tables
  // ==========================================================================

  // register access only while disabled, lane reads only while enabled
  for (genvar l = 0; l < 2; l++) begin : g_table
    logic table_select;

    assign table_select    = (table_read || table_write) && (phasor_lane == 1'(l));
    assign phasor_ce[l]    = lane_read || table_select;
    assign phasor_we[l]    = table_write && (phasor_lane == 1'(l));
    assign phasor_addr[l]  = table_select ? cfg_addr[7:0] : lane_addr[l];
    assign phasor_wdata[l] = cfg_wdata;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic        rdata_clk;

  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value[0] = enable;
    end else if (hit_bank) begin
      read_value[1:0] = {swap_pending, active_bank};
    end else if (hit_perror) begin
      read_value[1:0] = perror;
    end else if (hit_layer_next) begin
      read_value[1:0] = layer_bank[!active_bank][2*layer_index +: 2];
    end else if (hit_layer_active) begin
      read_value[1:0] = layer_bank[active_bank][2*layer_index +: 2];
    end else if (hit_phasor && !enable) begin
      read_value = phasor_rdata[phasor_lane];
    end
  end

  bfx_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (finish || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n || cfg_we) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
