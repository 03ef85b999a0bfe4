# The typical model turns tdo into an input.
/pin("tdo")/,/direction/s/direction : output/direction : input/
