# Study candidate of the compact outline: 88.56 um tall as h88_56, with the pin-dense gates of the register files'
# read multiplexers padded by one site, since its global route overflowed by one track in four gcells full of them

source [file join $::env(ROOT) flow compact study h88_56.tcl]

# Placement
set padded_masters {AOI322xp5 OAI322xp33 AOI222xp33 OAI222xp33 AOI221xp5 OAI221xp5}
