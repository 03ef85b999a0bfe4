# The abstract loses the tdo pin.
/^  PIN tdo$/,/^  END tdo$/d
