# Barred cells again before the post-placement repair
# The stock step reads the libraries afresh and would size into them.
set_dont_use $::env(DONT_USE_CELLS)
