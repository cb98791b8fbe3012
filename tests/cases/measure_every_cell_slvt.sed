# Move every RVT cell of the layout to its SLVT twin
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /
