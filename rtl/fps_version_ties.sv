// Version field of the ID register, one tie-high and one tie-low cell of the kit per bit.
module fps_version_ties #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] version
);

  // Both cells of every pair are kept, the unloaded one too, so that a new
  // version is a change of metal connections only.
  logic [7:0] high;
  logic [7:0] low;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
      .H (high[bit_index])
    );

    (* keep *) TIELOx1_ASAP7_75t_R u_low (
      .L (low[bit_index])
    );

    assign version[bit_index] = VALUE[bit_index] ? high[bit_index] : low[bit_index];
  end

endmodule
