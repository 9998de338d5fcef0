# the post-placement repair step sets no dont-use list of its own, and would
# otherwise pick the barred small cells and the RVT flops.
set_dont_use $::env(DONT_USE_CELLS)
