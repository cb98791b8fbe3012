# Tie the test enable of every clock gate low
/^ *ICGx1_ASAP7_75t_/,/;/s/\.SE([^)]*)/.SE(1'b0)/
