# Macro derates left out, so the macros take the 5% of every cell
