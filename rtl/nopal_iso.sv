module nopal_iso (
  input  logic        iso_en_n,

  input  logic        it_sm_valid,
  input  logic        it_sm_first,
  input  logic [55:0] it_sm_data,
  input  logic        it_if_valid,
  input  logic [55:0] it_if_data,
  input  logic        it_llr_valid,
  input  logic [15:0] it_llr_data,
  input  logic        it_llr_last,
  input  logic        it_busy,

  output logic        sm_valid,
  output logic        sm_first,
  output logic [55:0] sm_data,
  output logic        if_valid,
  output logic [55:0] if_data,
  output logic        llr_valid,
  output logic [15:0] llr_data,
  output logic        llr_last,
  output logic        busy
);

  nopal_clamp #(
    .WIDTH (58)
  ) u_clamp_sm (
    .in       ({it_sm_first, it_sm_valid, it_sm_data}),
    .iso_en_n (iso_en_n),
    .out      ({sm_first, sm_valid, sm_data})
  );

  nopal_clamp #(
    .WIDTH (57)
  ) u_clamp_if (
    .in       ({it_if_valid, it_if_data}),
    .iso_en_n (iso_en_n),
    .out      ({if_valid, if_data})
  );

  nopal_clamp #(
    .WIDTH (18)
  ) u_clamp_llr (
    .in       ({it_llr_last, it_llr_valid, it_llr_data}),
    .iso_en_n (iso_en_n),
    .out      ({llr_last, llr_valid, llr_data})
  );

  nopal_clamp #(
    .WIDTH (1)
  ) u_clamp_busy (
    .in       (it_busy),
    .iso_en_n (iso_en_n),
    .out      (busy)
  );

endmodule
