# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so extraction would leave out
# the via stacks of every pin. These are the platform's values, as sign-off
# extracts with them.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
