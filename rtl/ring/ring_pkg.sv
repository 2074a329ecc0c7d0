// Ring registers that every node holds.
package ring_pkg;

  localparam logic [2:0] REG_CONTROL = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd4;
  localparam int         CONTROL_APPLY = 0;

endpackage
