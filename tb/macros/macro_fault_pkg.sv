// Stuck-at fault hook and access counts shared by the bench and the macro models.
package macro_fault_pkg;

  // FAULT SELECTION
  string       stuck_path = "";  // substring of the macro instance path, empty for none
  int          stuck_bit  = 0;   // read data bit forced to 1
  int unsigned serial     = 0;   // bumped by set_fault, so each model matches its path once

  // Names are compared on letters and digits only, lower case, so that a netlist's escaped
  // or flattened names (\u_store.u_bank2 , u_store_u_bank2, gen_lane\[1\]) still match.
  function automatic string plain_name(string path);
    string plain;
    byte   letter;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      letter = path[i];
      if (letter >= "A" && letter <= "Z")
        letter = letter + 8'd32;
      if ((letter >= "a" && letter <= "z") || (letter >= "0" && letter <= "9"))
        plain = {plain, string'(letter)};
    end
    return plain;
  endfunction

  function automatic void set_fault(string path, int bit_index);
    stuck_path = path;
    stuck_bit  = bit_index;
    serial++;
  endfunction

  function automatic void clear_fault();
    set_fault("", 0);
  endfunction

  function automatic bit name_contains(string name, string pattern);
    int length;
    length = pattern.len();
    if (length == 0)
      return 0;
    for (int start = 0; start + length <= name.len(); start++)
      if (name.substr(start, start + length - 1) == pattern)
        return 1;
    return 0;
  endfunction

  function automatic bit path_matches(string path);
    return name_contains(plain_name(path), plain_name(stuck_path));
  endfunction

  // ACCESS COUNTS
  // Each model counts the edges on which its macro is enabled, whether the block uses the
  // result or not, so the bench can hold the enables to the accesses that the block needs.
  localparam int MAX_MACROS = 16;

  string       macro_name [MAX_MACROS];
  int unsigned macro_reads [MAX_MACROS];
  int unsigned macro_writes [MAX_MACROS];
  int          macros_enrolled = 0;

  function automatic int enroll(string path);
    int index;
    index = macros_enrolled;
    if (index >= MAX_MACROS)
      return -1;
    macro_name[index]   = plain_name(path);
    macro_reads[index]  = 0;
    macro_writes[index] = 0;
    macros_enrolled++;
    return index;
  endfunction

  function automatic void count_access(int index, logic write);
    if (index < 0)
      return;
    if (write)
      macro_writes[index]++;
    else
      macro_reads[index]++;
  endfunction

  function automatic void clear_accesses();
    for (int i = 0; i < macros_enrolled; i++) begin
      macro_reads[i]  = 0;
      macro_writes[i] = 0;
    end
  endfunction

  // the enrolled macro whose path contains the given one, -1 for none
  function automatic int find_macro(string path);
    for (int i = 0; i < macros_enrolled; i++)
      if (name_contains(macro_name[i], plain_name(path)))
        return i;
    return -1;
  endfunction

endpackage
