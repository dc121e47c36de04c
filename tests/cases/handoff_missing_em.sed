# ----------------------------------------------------------------------------
# handoff_missing_em.sed    electromigration report of a check never run
# ----------------------------------------------------------------------------

# The electromigration report is taken from a check folder that no run has
# written, so the hand-off check must refuse this list.
/\tchecks\/em\.log\t/ s|/checks/em\.log$|/checks-not-run/em.log|
