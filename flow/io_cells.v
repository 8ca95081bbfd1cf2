// I/O buffer declarations for synthesis

// The ECP5 library maps these in synth_ecp5 but does not declare them for
// the SystemVerilog front end, so they are read as empty black boxes.
module BB (input I, input T, output O, inout B);
endmodule

module OBZ (input I, input T, output O);
endmodule
