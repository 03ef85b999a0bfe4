# BUMP MAP
# The chip's bumps stand every 50 um with the rails alternating as a checkerboard. The phase puts a bump of each rail
# over the south band, where the lanes and their register files draw most of the current.
set bump_pitch 50.0
set bump_pad 16.0                         ;# landing square, centred on the bump
set bumps {
  {25 17 VDD}  {75 17 VSS}  {125 17 VDD}  {175 17 VSS}
  {25 67 VSS}  {75 67 VDD}  {125 67 VSS}  {175 67 VDD}
  {25 117 VDD} {75 117 VSS} {125 117 VDD} {175 117 VSS}
}
