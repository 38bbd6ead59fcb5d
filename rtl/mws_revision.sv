// ============================================================================
// mws_revision.sv    Metal-programmable revision byte
// ============================================================================

module mws_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Each bit owns a tie-high and a tie-low cell, and its net is joined to
  // one of them, so that a later revision rewires metal only. The nets are
  // kept, so that synthesis neither merges the cells nor folds the
  // constant into the read logic.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
