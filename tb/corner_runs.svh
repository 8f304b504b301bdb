// Cases found by fault insertion, and register corner cases

task automatic run_corner_case(string name, output bit found);
  found = 1'b1;
  case (name)
    default: found = 1'b0;
  endcase
endtask
