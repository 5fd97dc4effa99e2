# deliberate test fault: client_data[0] moves to the east edge of the placed DEF
/^DIEAREA/ { east = $7 }
/^ *- client_data\[0\] \+ NET/ { pin = 1 }
pin && $2 == "LAYER" { half = $9 }
pin && /(FIXED|PLACED) \(/ { sub(/\( -?[0-9]+ /, "( " east - half " "); pin = 0; moved = 1 }
{ print }
END { exit !moved }
