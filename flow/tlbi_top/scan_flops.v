// Top scan flop mapping

// Map every flop straight to a scan flop, so that the registers that the crossing constraints name
// keep their instances. SE and SI are tied low, so that the synthesized netlist is the design with
// scan_en low. The floorplan opens them again, and the chains are stitched after global placement.
module $_DFF_P_ (
  input  D,
  input  C,
  output Q
);

  wire QN;

  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK(C),
    .D(D),
    .SE(1'b0),
    .SI(1'b0),
    .QN(QN)
  );

  $_NOT_ output_inverter (
    .A(QN),
    .Y(Q)
  );

endmodule
