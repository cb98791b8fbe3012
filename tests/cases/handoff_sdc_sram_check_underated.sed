# Drop the SRAM's check derate from a bank's hand-off SDC, so that its setup and hold checks take the typical view's values
/set_timing_derate -cell_check .*fakeregfile_64x64/d
