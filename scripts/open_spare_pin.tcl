# Broken copy with an open spare input

read_db $::env(DB_FILE)
set block [ord::get_db_block]
lassign [split $::env(SPARE_PIN) /] name pin
set inst [$block findInst $name]
if {$inst eq "NULL"} { error "Broken copy: no instance $name" }
set iterm [$inst findITerm $pin]
set net [$iterm getNet]
if {$net ne "NULL"} { $net setDoNotTouch 0 }
$iterm disconnect
puts "Broken copy: $name/$pin left open"
write_db $::env(OUT_DB)
