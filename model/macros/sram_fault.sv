package sram_fault;

  function automatic bit path_contains(string path, string text);
    if (text.len() == 0) begin
      return 0;
    end
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // bit index to hold in an instance whose path contains +stuck_macro, else -1
  function automatic int stuck_bit(string path);
    string text;
    int bit_index;
    if (!$value$plusargs("stuck_macro=%s", text)) begin
      return -1;
    end
    if (!path_contains(path, text)) begin
      return -1;
    end
    if (!$value$plusargs("stuck_bit=%d", bit_index)) begin
      bit_index = 0;
    end
    return bit_index;
  endfunction

  function automatic bit stuck_value();
    int bit_value;
    if (!$value$plusargs("stuck_value=%d", bit_value)) begin
      bit_value = 0;
    end
    return bit_value[0];
  endfunction

endpackage
