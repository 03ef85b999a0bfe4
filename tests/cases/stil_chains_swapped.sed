# Chains 0 and 2, which have the same length and inversion, with their scan pins exchanged
/^ *Scan\(In\|Out\) "scan_\(in\|out\)\[[02]\]";$/{
  s/\[0\]/[swap]/
  s/\[2\]/[0]/
  s/\[swap\]/[2]/
}
