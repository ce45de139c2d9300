# Session of edits on a routed layout

# Open the router's incremental session before the first edit
follow_edits
