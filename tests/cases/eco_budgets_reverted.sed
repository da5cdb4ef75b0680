# -----------------------------------------------------------------------------
# eco_budgets_reverted.sed : revision B's port budgets set back to the base's
# -----------------------------------------------------------------------------

s/^\(    set false_color_delay\) 489$/\1 376/
s/^\(    set readout_delay    \) 470$/\1 425/
