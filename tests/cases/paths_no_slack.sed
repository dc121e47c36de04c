# ----------------------------------------------------------------------------
# paths_no_slack.sed    first path of a timing report loses its slack
# ----------------------------------------------------------------------------

# The worst paths script must refuse a report whose first path ends without
# its slack line, rather than take the slack from the times above it.
0,/ slack (\(MET\|VIOLATED\))$/{/ slack (\(MET\|VIOLATED\))$/d}
