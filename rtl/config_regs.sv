// ===========================================================================
// config_regs.sv : pending and active configuration register sets
// ===========================================================================

module config_regs (
  input  logic          clk,
  input  logic          rst,

  input  logic          write_valid,
  input  logic [7:0]    write_addr,
  input  logic [31:0]   write_data,
  input  logic          load,

  output logic [9:0]    cfg_beats,
  output logic [31:0]   cfg_last_line,
  output logic          cfg_signed,
  output logic [15:0]   cfg_epsilon,
  output logic [3:0]    cfg_mag_shift,
  output logic [255:0]  cfg_logw,
  output logic [1023:0] cfg_pwl
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [7:0] ADDR_BEATS     = 8'h00;
  localparam logic [7:0] ADDR_HEIGHT    = 8'h01;
  localparam logic [7:0] ADDR_FORMAT    = 8'h02;
  localparam logic [7:0] ADDR_EPSILON   = 8'h03;
  localparam logic [7:0] ADDR_MAG_SHIFT = 8'h04;
  localparam logic [7:0] ADDR_LOGW      = 8'h08;
  localparam logic [2:0] ADDR_PWL_TOP   = 3'b001;

  localparam logic [9:0]  DEFAULT_BEATS     = 10'd128;
  localparam logic [31:0] DEFAULT_HEIGHT    = 32'd128;
  localparam logic [31:0] DEFAULT_LAST_LINE = 32'd127;
  localparam logic [15:0] DEFAULT_EPSILON   = 16'd256;
  localparam logic [3:0]  DEFAULT_MAG_SHIFT = 4'd5;
  localparam logic [15:0] DEFAULT_SLOPE     = 16'd2048;

  logic        rst_local;

  logic [9:0]  pending_beats;
  logic [31:0] pending_height;
  logic        pending_signed;
  logic [15:0] pending_epsilon;
  logic [3:0]  pending_mag_shift;
  logic [15:0] pending_logw [16];
  logic [31:0] pending_pwl [32];

  logic [9:0]  clamped_beats;
  logic [31:0] clamped_last_line;
  logic [15:0] clamped_epsilon;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // ===========================================================================
  // Pending set
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_local) begin
      pending_beats     <= DEFAULT_BEATS;
      pending_height    <= DEFAULT_HEIGHT;
      pending_signed    <= 1'b0;
      pending_epsilon   <= DEFAULT_EPSILON;
      pending_mag_shift <= DEFAULT_MAG_SHIFT;
    end else if (write_valid) begin
      case (write_addr)
        ADDR_BEATS:     pending_beats     <= write_data[9:0];
        ADDR_HEIGHT:    pending_height    <= write_data;
        ADDR_FORMAT:    pending_signed    <= write_data[0];
        ADDR_EPSILON:   pending_epsilon   <= write_data[15:0];
        ADDR_MAG_SHIFT: pending_mag_shift <= write_data[3:0];
        default:        ;
      endcase
    end
  end

  // One weight per output subband, 0x08 to 0x17
  for (genvar k = 0; k < 16; k++) begin : g_pending_logw
    always_ff @(posedge clk) begin
      if (rst_local) begin
        pending_logw[k] <= '0;
      end else if (write_valid && write_addr == ADDR_LOGW + 8'(k)) begin
        pending_logw[k] <= write_data[15:0];
      end
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_pending_pwl
    always_ff @(posedge clk) begin
      if (rst_local) begin
        pending_pwl[k] <= {DEFAULT_SLOPE, 16'(2048 * k)};
      end else if (write_valid && write_addr == {ADDR_PWL_TOP, 5'(k)}) begin
        pending_pwl[k] <= write_data;
      end
    end
  end

  // ===========================================================================
  // Clamps
  // ===========================================================================

  always_comb begin
    clamped_beats = pending_beats;
    if (pending_beats < 10'd16) begin
      clamped_beats = 10'd16;
    end else if (pending_beats > 10'd512) begin
      clamped_beats = 10'd512;
    end
  end

  // A height of 0 is taken as 1. The units read only the last line index,
  // HEIGHT - 1, so that one register serves them all.
  assign clamped_last_line = (pending_height == '0) ? '0 : pending_height - 32'd1;
  assign clamped_epsilon   = (pending_epsilon == '0) ? 16'd1 : pending_epsilon;

  // ===========================================================================
  // Active set
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_local) begin
      cfg_beats     <= DEFAULT_BEATS;
      cfg_last_line <= DEFAULT_LAST_LINE;
      cfg_signed    <= 1'b0;
      cfg_epsilon   <= DEFAULT_EPSILON;
      cfg_mag_shift <= DEFAULT_MAG_SHIFT;
    end else if (load) begin
      cfg_beats     <= clamped_beats;
      cfg_last_line <= clamped_last_line;
      cfg_signed    <= pending_signed;
      cfg_epsilon   <= clamped_epsilon;
      cfg_mag_shift <= pending_mag_shift;
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_active_logw
    always_ff @(posedge clk) begin
      if (rst_local) begin
        cfg_logw[16*k +: 16] <= '0;
      end else if (load) begin
        cfg_logw[16*k +: 16] <= pending_logw[k];
      end
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_active_pwl
    always_ff @(posedge clk) begin
      if (rst_local) begin
        cfg_pwl[32*k +: 32] <= {DEFAULT_SLOPE, 16'(2048 * k)};
      end else if (load) begin
        cfg_pwl[32*k +: 32] <= pending_pwl[k];
      end
    end
  end

endmodule
