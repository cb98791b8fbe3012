# Leave every clock of a hand-off SDC ideal
/^set_propagated_clock /d
