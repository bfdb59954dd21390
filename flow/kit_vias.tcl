# CUT RESISTANCE FOR EXTRACTION
# The platform's RC script sets every via to a few milliohms, and the database keeps that from stage
# to stage. Extraction takes the cut resistance of the technology LEF instead, as the kit gives it.
set tech_lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef r]
set layer ""
set cut 0
while { [gets $tech_lef line] >= 0 } {
  if { [regexp {^LAYER\s+(\S+)} $line -> layer] } {
    set cut 0
  } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    set cut 1
  } elseif { $cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    set cut 0
  }
}
close $tech_lef
