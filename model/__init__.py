"""Reference model of the dsmac downstream deframer and resequencer."""
