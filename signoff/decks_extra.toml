# -----------------------------------------------------------------------------
# decks_extra.toml : DRC decks with the kit's extra rules
# -----------------------------------------------------------------------------
[decks]
extra_rules = true
