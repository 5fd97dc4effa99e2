# deliberate test fault: the shape of client_data[0] moves one M4 track (0.144 um) north in a copy of the abstract
/^ *PIN client_data\[0\] *$/ { pin = 1 }
pin && /^ *RECT / { $3 = $3 + 0.144; $5 = $5 + 0.144; pin = 0; moved = 1 }
{ print }
END { exit !moved }
