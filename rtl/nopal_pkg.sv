package nopal_pkg;

  // block format
  localparam int BLOCK_SYMBOLS = 128;
  localparam int BLOCK_SAMPLES = 256;
  localparam int PREFIX_SAMPLES = 32;
  localparam int INPUT_SAMPLES = BLOCK_SAMPLES + PREFIX_SAMPLES;

  // boundary formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int ENGINE_WIDTH = 16;
  localparam int BUS_WIDTH = 14;
  localparam int SOFT_MEAN_WIDTH = 8;
  localparam int LLR_WIDTH = 16;
  localparam int METRIC_WIDTH = 12;
  localparam int MU_WIDTH = 16;

  // engine sources, carried in the low bits of the tag
  localparam logic [1:0] SOURCE_RX = 2'd0;
  localparam logic [1:0] SOURCE_EQ = 2'd1;
  localparam logic [1:0] SOURCE_SM = 2'd2;
  localparam logic [1:0] SOURCE_PILOT = 2'd3;

  // tag bits set by the equalizer
  localparam int TAG_PASS2 = 2;
  localparam int TAG_SBS = 3;

  // engine-out bus destinations in the region
  localparam logic [1:0] KIND_PASS1 = 2'd0;
  localparam logic [1:0] KIND_PASS2 = 2'd1;
  localparam logic [1:0] KIND_SPECTRA = 2'd2;

  // registers from the engine's output to the memory writes it feeds
  // detin and smspec: the engine-out bus register and the region's gateway
  localparam int ENGINE_OUT_REGISTERS = 2;
  // rxspec: the equalizer's store register
  localparam int RXSPEC_STORE_REGISTERS = 1;

  function automatic logic [6:0] bitrev7(input logic [6:0] value);
    for (int i = 0; i < 7; i++) begin
      bitrev7[i] = value[6 - i];
    end
  endfunction

endpackage
