# The die is drawn 20 um wider than it was laid out.
/^DIEAREA/ {
  $7 = $7 + 20000
}
{ print }
