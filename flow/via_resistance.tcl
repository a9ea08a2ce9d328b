# cut resistance from the technology LEF
# The platform's wire estimates set 2 ohms on each cut layer, and the database
# keeps that. Extraction takes the LEF's own values (20 ohms a cut below Metal5),
# which sign-off also uses.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
  set line [regsub {#.*} $line {}]
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} { set cut 0 }
  if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
  if {$cut && $layer ne "" && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $lef
