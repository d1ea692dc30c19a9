// Ingress enable patch logic

module ingress_enable_patch (
  // ports of the fabric
  input  logic       rst_n,
  input  logic       hsel,
  input  logic       htrans_active,
  input  logic       hready,
  input  logic [9:0] word_address,
  input  logic [7:0] hwdata,

  // register slave state, as the scan flops' inverted outputs give it
  input  logic       lane0_n,
  input  logic       read_pending_n,
  input  logic       read_weight_n,
  input  logic       read_vtime_n,
  input  logic       access_n,
  input  logic [7:0] enable_n,

  // next state of release 1.1
  input  logic [7:0] ready_next,
  input  logic [7:0] read_next,

  // next state with the register
  output logic       access_next,
  output logic [7:0] enable_next,
  output logic [7:0] ready_gated,
  output logic [7:0] read_merged
);

  localparam logic [9:0] ENABLE_WORD = 10'h048;

  logic       write;
  logic       read;
  logic [7:0] enable;

  assign enable = ~enable_n;

  // address phase of an access to INGRESS_ENABLE
  assign access_next = rst_n && hsel && htrans_active && hready && (word_address == ENABLE_WORD);

  // data phase
  assign write = !access_n && read_pending_n && !lane0_n;
  assign read = !access_n && !read_pending_n && read_weight_n && read_vtime_n;

  // register bits, set in reset
  assign enable_next = rst_n ? (write ? hwdata : enable) : 8'hff;

  // ready and read data
  assign ready_gated = ready_next & enable;
  assign read_merged = read_next | ({8{read}} & enable);

endmodule
