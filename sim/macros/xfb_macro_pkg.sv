// The SRAM models write their access counts here and the testbench reads them, because
// the bench may not reach into the design. Macros are numbered as the BIST numbers them.
package xfb_macro_pkg;

  localparam int MACROS = 10;
  localparam int NO_MACRO = -1;

  // accesses since the start of simulation, by macro number
  longint reads [MACROS] = '{default: 0};
  longint writes [MACROS] = '{default: 0};
  int     models [MACROS] = '{default: 0};

  // core resets that have acted, counted by the bench
  int     core_resets = 0;

  // the word that +sram_fault makes faulty in each macro, or -1
  int     fault_words [MACROS] = '{default: -1};

  function automatic int find(string text, string pattern, int from = 0);
    for (int i = from; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    return -1;
  endfunction

  // the first digit after a generate block's name, which a netlist may have escaped
  function automatic int index_after(string text, string name);
    int at;
    at = find(text, name);
    if (at < 0)
      return -1;
    for (int i = at + name.len(); i < text.len(); i++)
      if (text[i] >= "0" && text[i] <= "9")
        return text[i] - "0";
    return -1;
  endfunction

  function automatic int macro_number(string path);
    int stream;
    int bank;
    stream = index_after(path, "g_stream");
    bank = index_after(path, "g_bank");
    if (find(path, "u_vertex_cache") >= 0 && stream >= 0 && stream < 4)
      return stream;
    if (find(path, "u_primitive_buffer") >= 0 && stream >= 0 && stream < 4)
      return 4 + stream;
    if (find(path, "u_descriptor_bank") >= 0 && bank >= 0 && bank < 2)
      return 8 + bank;
    return NO_MACRO;
  endfunction

  // Of each kind, macros with even numbers take the fault at their first word and those
  // with odd numbers at their last, so that one fault run shows both ends of the address
  // range in every bit of the fail map.
  function automatic int fault_word(int number, int words);
    return (number % 2 == 0) ? 0 : words - 1;
  endfunction

  // true when +sram_fault lists the kind among names separated by commas
  function automatic bit fault_listed(string kind);
    string listed;
    if (!$value$plusargs("sram_fault=%s", listed))
      return 1'b0;
    return find({",", listed, ","}, {",", kind, ","}) >= 0;
  endfunction

endpackage
