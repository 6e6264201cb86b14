# DATABASE OF THE ECO'S LAYOUT
# The ECO's result is a DEF; the hand-off scripts read a database.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
