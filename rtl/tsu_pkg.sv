// Widths shared by the scheduler units.
package tsu_pkg;

  // Every unit imports the whole package and uses only part of it.
  // verilator lint_off UNUSEDPARAM

  // TASKS AND SLOTS
  localparam int SLOT_W = 9;
  localparam int TASK_W = 48;
  localparam int TAG_W = 32;

  // ADDRESSES AND MAP
  localparam int ADDR_W = 42;
  localparam int SET_W = 8;

  // VERSIONS AND TABLE ENTRIES
  localparam int VER_W = 10;
  localparam int LINK_W = 13;
  localparam int ENTRY_W = 24;

  // RENAME WINDOW
  localparam int WIN = 8;
  localparam int WIN_W = 3;

  // verilator lint_on UNUSEDPARAM

endpackage
