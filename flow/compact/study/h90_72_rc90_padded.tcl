# Study candidate: the compact outline's settings with the pin-dense gates of the register files' read multiplexers
# padded by one site, as in the 1.0 GHz grade

source [file join $::env(ROOT) flow compact settings.tcl]
set padded_masters {AOI322xp5 OAI322xp33 AOI222xp33 OAI222xp33}
