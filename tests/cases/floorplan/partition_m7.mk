# Partition routed one layer too high
export MAX_ROUTING_LAYER = M7
