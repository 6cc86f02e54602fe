// Whole-hierarchy trace of the bench, into the file given by +trace_file
module trace_dump;

  string path;

  initial begin
    if (!$value$plusargs("trace_file=%s", path)) begin
      $fatal(1, "trace_dump: no +trace_file=PATH given");
    end
    $dumpfile(path);
    $dumpvars;
  end

endmodule

bind wcp_tb trace_dump u_trace_dump ();
