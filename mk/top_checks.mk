# Scan, reset and cell-list checks of the trial top
