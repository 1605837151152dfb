// ===========================================================================
// mask_log2.sv : base-2 logarithm in Q.11, three stages
// ===========================================================================

module mask_log2 (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [15:0] log_value
);

  logic [4:0]  lead;
  logic [31:0] value_q;
  logic [4:0]  lead_q;
  logic [31:0] normalized;
  logic [5:0]  index_q;
  logic [4:0]  lead_q2;
  logic [10:0] fraction;

  // Leading one
  always_comb begin
    lead = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        lead = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    value_q <= value;
    lead_q  <= lead;
  end

  // Six bits below the leading one, zeros shifted in
  assign normalized = value_q << (5'd31 - lead_q);

  always_ff @(posedge clk) begin
    index_q <= normalized[30:25];
    lead_q2 <= lead_q;
  end

  // T[i] = floor(2048 * log2(1 + i/64) + 0.5)
  always_comb begin
    case (index_q)
      6'd0  : fraction = 11'd0;
      6'd1  : fraction = 11'd46;
      6'd2  : fraction = 11'd91;
      6'd3  : fraction = 11'd135;
      6'd4  : fraction = 11'd179;
      6'd5  : fraction = 11'd222;
      6'd6  : fraction = 11'd265;
      6'd7  : fraction = 11'd307;
      6'd8  : fraction = 11'd348;
      6'd9  : fraction = 11'd389;
      6'd10 : fraction = 11'd429;
      6'd11 : fraction = 11'd469;
      6'd12 : fraction = 11'd508;
      6'd13 : fraction = 11'd546;
      6'd14 : fraction = 11'd585;
      6'd15 : fraction = 11'd622;
      6'd16 : fraction = 11'd659;
      6'd17 : fraction = 11'd696;
      6'd18 : fraction = 11'd732;
      6'd19 : fraction = 11'd768;
      6'd20 : fraction = 11'd803;
      6'd21 : fraction = 11'd838;
      6'd22 : fraction = 11'd873;
      6'd23 : fraction = 11'd907;
      6'd24 : fraction = 11'd941;
      6'd25 : fraction = 11'd974;
      6'd26 : fraction = 11'd1007;
      6'd27 : fraction = 11'd1040;
      6'd28 : fraction = 11'd1072;
      6'd29 : fraction = 11'd1104;
      6'd30 : fraction = 11'd1136;
      6'd31 : fraction = 11'd1167;
      6'd32 : fraction = 11'd1198;
      6'd33 : fraction = 11'd1229;
      6'd34 : fraction = 11'd1259;
      6'd35 : fraction = 11'd1289;
      6'd36 : fraction = 11'd1319;
      6'd37 : fraction = 11'd1348;
      6'd38 : fraction = 11'd1377;
      6'd39 : fraction = 11'd1406;
      6'd40 : fraction = 11'd1435;
      6'd41 : fraction = 11'd1463;
      6'd42 : fraction = 11'd1491;
      6'd43 : fraction = 11'd1519;
      6'd44 : fraction = 11'd1546;
      6'd45 : fraction = 11'd1573;
      6'd46 : fraction = 11'd1600;
      6'd47 : fraction = 11'd1627;
      6'd48 : fraction = 11'd1653;
      6'd49 : fraction = 11'd1680;
      6'd50 : fraction = 11'd1706;
      6'd51 : fraction = 11'd1732;
      6'd52 : fraction = 11'd1757;
      6'd53 : fraction = 11'd1783;
      6'd54 : fraction = 11'd1808;
      6'd55 : fraction = 11'd1833;
      6'd56 : fraction = 11'd1857;
      6'd57 : fraction = 11'd1882;
      6'd58 : fraction = 11'd1906;
      6'd59 : fraction = 11'd1930;
      6'd60 : fraction = 11'd1954;
      6'd61 : fraction = 11'd1978;
      6'd62 : fraction = 11'd2001;
      6'd63 : fraction = 11'd2025;
    endcase
  end

  // T[i] stays below 2048, so 2048 * p + T[i] is a concatenation
  always_ff @(posedge clk) begin
    log_value <= {lead_q2, fraction};
  end

endmodule
