// Fault injection for the SRAM simulation models. A bench sets sram_fault::mask, and each macro
// whose bit is set returns its read word with bit 0 inverted, so that a BIST run must flag exactly
// those macros. Bit numbers follow BIST_RESULT: vertex-table buffer x 8 + bank for bits 15:0, and
// 16 + spill macro for bits 19:16. The file is listed ahead of each model that reads it, so it
// carries a guard against a second reading.
`ifndef SRA_SRAM_FAULT_SV
`define SRA_SRAM_FAULT_SV
package sram_fault;

  bit [19:0] mask = '0;

  // the number after "name[" in the instance path, or -1
  function automatic int index_after(string path, string name);
    string key = {name, "["};
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) begin
        int value = 0;
        int j = i + key.len();
        if (j >= path.len() || path[j] < "0" || path[j] > "9") return -1;
        while (j < path.len() && path[j] >= "0" && path[j] <= "9") begin
          value = value * 10 + int'(path[j] - "0");
          j++;
        end
        return value;
      end
    return -1;
  endfunction

  // the BIST_RESULT bit of the macro at this instance path (from %m), or -1 for none
  function automatic int macro_index(string path);
    int buffer = index_after(path, "buffers");
    int bank = index_after(path, "banks");
    int spill = index_after(path, "g_macro");
    if (buffer >= 0 && buffer < 2 && bank >= 0 && bank < 8) return buffer * 8 + bank;
    if (spill >= 0 && spill < 4) return 16 + spill;
    return -1;
  endfunction

endpackage
`endif
