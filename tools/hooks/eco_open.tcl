# Session of a metal-only ECO

# Open the router's incremental session before the first edit
follow_edits
