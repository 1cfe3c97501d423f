# The empty edit list: an ECO round with it reroutes and times the routed block as it stands.
