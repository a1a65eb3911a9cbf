# Take scan_out off the netlist's ports, leaving its drivers on an inner wire
/^ *scan_out,$/d
$!N
s/,\n *scan_out);$/);/
s/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/
P
D
