// stands in for the routed view
