// ----------------------------------------------------------------------------
// jb2_tb_reads.sv    stand-in for the bank-read checker
// ----------------------------------------------------------------------------

// This package only records the phase that the testbench names. It counts
// no bank read, so its READS line says so and a phase of it proves nothing
// about skipped pairs.
package jb2_tb_reads_pkg;

  localparam int READS_CHECK   = 0;
  localparam int READS_NO_SKIP = 1;
  localparam int READS_EXACT   = 2;

  string phase_name = "";
  int    phase_kind = READS_CHECK;
  int    failure_count = 0;

  function automatic void phase_begin(input string name, input int kind);
    phase_name = name;
    phase_kind = kind;
  endfunction

  function automatic void phase_end();
    $display("READS %s: bank reads not counted in this bench", phase_name);
    phase_name = "";
  endfunction

  function automatic int failures();
    return failure_count;
  endfunction

endpackage
