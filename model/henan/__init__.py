"""Reference models of Henan-RX."""
