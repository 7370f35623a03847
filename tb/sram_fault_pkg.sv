// SRAM fault injection

package sram_fault_pkg;

  // fault target: both strings must occur in the model's instance path
  string target_a = "";
  string target_b = "";
  int fault_bit = 0;

  // check one substring
  function automatic bit contains(string text, string part);
    int text_length;
    int part_length;
    text_length = text.len();
    part_length = part.len();
    if (part_length == 0 || part_length > text_length) begin
      return 1'b0;
    end
    for (int start = 0; start + part_length <= text_length; start++) begin
      if (text.substr(start, start + part_length - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // tell whether a fault is set
  function automatic bit armed();
    return target_a.len() != 0 && target_b.len() != 0;
  endfunction

  // check both targets against an instance path
  function automatic bit selects(string path);
    if (!armed()) begin
      return 1'b0;
    end
    return contains(path, target_a) && contains(path, target_b);
  endfunction

endpackage
