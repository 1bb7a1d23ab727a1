# Netlist, its copy, ports that become inner wires of the copy
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# The header is the first port list; each named port leaves it.
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
    error "$source: no module header"
}
lassign $header first last
set names [string map {\n " "} [string range $text $first $last]]
set kept {}
set dropped {}
foreach name [split $names ","] {
    set name [string trim $name]
    if {$name in $ports} {
        lappend dropped $name
    } else {
        lappend kept $name
    }
}
foreach port $ports {
    if {$port ni $dropped} {
        error "$source: no port $port in the header"
    }
}
set text [string replace $text $first $last [join $kept ",\n    "]]

# Their declarations become wires.
foreach port $ports {
    set count [regsub -line "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;" $text "\\1wire\\2$port;" text]
    if {$count != 1} {
        error "$source: no single output declaration of $port"
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
