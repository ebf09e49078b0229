# Clock tree report
