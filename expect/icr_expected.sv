// The ID revision that the testbench and the model expect, kept apart from the RTL's own constant
// (icr_ring, REVISION): the bench compares the two at every power-up, so a release that changes the
// layout raises both, and a layout built at another revision fails the ID check. The RTL does not read
// this file.
package icr_expected_pkg;

  localparam bit [3:0] METAL_REVISION = 4'd6;  // ID bits 3:0 of revision 6

endpackage
