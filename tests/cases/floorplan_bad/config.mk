# ============================================================================
# config.mk  Flow settings with a routing layer above the limit
# ============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
