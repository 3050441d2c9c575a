"""Messages of the place-and-route tool that the spare stage reads from its logs."""

# A pin that the detailed router finds no way into (DRT-0074, and DRT-0073 when it stops)
SHUT_IN_PIN = r"No access point for (\S+)/"
