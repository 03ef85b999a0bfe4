# The first flop of chain 3 left out of the report
0,/^3\t[0-9]*\t[^\t]*\t[^\t]*\tflop\t/{//d}
