# TAP RTL declaring an IDCODE that the netlist under test does not read
s/\(IDCODE_VALUE *= *32'h\)[0-9A-Fa-f_]*/\1FE55_0C3B/
