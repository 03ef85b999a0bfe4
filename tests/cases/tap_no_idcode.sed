# IDCODE value left out of the TAP's RTL
/IDCODE_VALUE *=/d
