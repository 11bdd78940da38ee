# Before the final report

# Give the cut layers the resistance that sign-off's extraction uses, so that the flow's last
# extraction matches sign-off's nominal one
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
