// DDR pin driver: the exclusive-or of a rising-edge and a falling-edge register, then the pin's inverter.
module ddr_pin (
  input  logic rise,
  input  logic fall,
  output logic pin
);

  logic pin_n;

  // Kit cells by name, so that every lane pin keeps the same gate and driver. The XNOR's slow rising
  // edge meets the inverter's fast falling one, which keeps the pin's rising and falling delays alike.
  sg13g2_xnor2_1 u_gate (
    .A (rise),
    .B (fall),
    .Y (pin_n)
  );

  sg13g2_inv_2 u_driver (
    .A (pin_n),
    .Y (pin)
  );

endmodule
