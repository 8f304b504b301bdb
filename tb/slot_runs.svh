// Slot corner cases

task automatic run_slot_case(string name, output bit found);
  found = 1'b1;
  case (name)
    default: found = 1'b0;
  endcase
endtask
