# Router's design-rule check of a routed DEF, in tiles

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Check tiles, since one pass over the whole die needs over 40 GB
set block [ord::get_db_block]
set die [$block getDieArea]
set tile [expr {int($::env(TILE_UM) * [$block getDbUnitsPerMicron])}]
set out $::env(OUT)
file mkdir $out
set count 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $tile} {
        set x2 [expr {min($x + $tile, [$die xMax])}]
        set y2 [expr {min($y + $tile, [$die yMax])}]
        drt::check_drc -output_file $out/tile_${x}_${y}.rpt -box [list $x $y $x2 $y2]
        incr count
    }
    puts "router_drc: column at x = [expr {$x / 1000.0}] um done"
}
puts "router_drc: $count tiles checked"
