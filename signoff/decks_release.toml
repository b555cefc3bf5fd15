# -----------------------------------------------------------------------------
# decks_release.toml : DRC decks of a whole run
# -----------------------------------------------------------------------------
# The kit's extra DRC rules are left out, as a --release run leaves them out
# for a design of over 10,000 cells. They took 87 of the 106 minutes of the
# whole run of release9, which ran them and passed them (863 rules, drc
# 6368 s); without them a clean make signoff fits in one working session.
# The main rules and the density rules still run on every whole run, and
# make drc-extra runs the extra rules on their own.
[decks]
extra_rules = false
