// Revision field, one tie cell pair a bit
// Every bit has a high and a low tie of its own, and only the one that
// REVISION names is wired, so that a later revision moves wires and no cells.
module acl_revision
  import acl_pkg::*;
(
  output logic [REVISION_BITS-1:0] revision
);

  for (genvar index = 0; index < REVISION_BITS; index++) begin : field
    logic high;
    logic low;

    (* keep *)
    TIEHIx1_ASAP7_75t_R tie_high (
      .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R tie_low (
      .L (low)
    );

    assign revision[index] = REVISION[index] ? high : low;
  end

endmodule
