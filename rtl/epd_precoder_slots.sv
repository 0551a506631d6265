// Beam slot register file with one write port and two read ports.
module epd_precoder_slots #(
  parameter int NUM_BEAM_SLOTS = 4
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [NUM_BEAM_SLOTS-1:0]           write_enable,
  input  logic [511:0]                        write_data,
  input  logic [7:0][NUM_BEAM_SLOTS-1:0]      select0,       // one-hot slot, a copy per word
  input  logic [7:0][NUM_BEAM_SLOTS-1:0]      select1,
  output logic [511:0]                        read_data0,
  output logic [511:0]                        read_data1
);

  localparam int WORDS = 8;

  logic [511:0] slot [NUM_BEAM_SLOTS];

  // SLOTS
  for (genvar k = 0; k < NUM_BEAM_SLOTS; k++) begin : g_slot
    epd_precoder_gated_register #(
      .WIDTH (512)
    ) u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (write_enable[k]),
      .d       (write_data),
      .q       (slot[k])
    );
  end

  // READ PORTS
  always_comb begin
    read_data0 = '0;
    read_data1 = '0;
    for (int m = 0; m < WORDS; m++) begin
      for (int k = 0; k < NUM_BEAM_SLOTS; k++) begin
        read_data0[64*m +: 64] = read_data0[64*m +: 64] | (slot[k][64*m +: 64] & {64{select0[m][k]}});
        read_data1[64*m +: 64] = read_data1[64*m +: 64] | (slot[k][64*m +: 64] & {64{select1[m][k]}});
      end
    end
  end

endmodule
