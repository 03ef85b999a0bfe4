// Stuck-at fault hook shared by the bench and the macro models.
package macro_fault_pkg;

  // FAULT SELECTION
  string stuck_path = "";  // substring of the macro instance path, empty for none
  int    stuck_bit  = 0;   // read data bit forced to 1

  function automatic bit path_matches(string path);
    int length;
    length = stuck_path.len();
    if (length == 0)
      return 0;
    for (int start = 0; start + length <= path.len(); start++)
      if (path.substr(start, start + length - 1) == stuck_path)
        return 1;
    return 0;
  endfunction

endpackage
