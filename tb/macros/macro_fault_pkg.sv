// Stuck-at fault hook for the bench and the macro models.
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

  function automatic bit path_matches(string path);
    string pattern;
    string name;
    int    length;
    pattern = plain_name(stuck_path);
    name    = plain_name(path);
    length  = pattern.len();
    if (length == 0)
      return 0;
    for (int start = 0; start + length <= name.len(); start++)
      if (name.substr(start, start + length - 1) == pattern)
        return 1;
    return 0;
  endfunction

endpackage
