# Filler and decap cells ahead of detailed routing

# Fill the rows before the router runs, so that it routes around the decaps' own metal
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
