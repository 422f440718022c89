module gating_dump;
  string path;

  initial begin
    if ($value$plusargs("dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, frx_tb.dut);
    end
  end
endmodule
