# Cells barred from repair

# The stock step that repairs timing after placement sets no dont-use list of
# its own, and it then resizes into any flavor that the libraries offer.
set_dont_use $::env(DONT_USE_CELLS)
