# ============================================================================
# messages.mk  Layout tool messages that the metal change reads
# ============================================================================

# The message for a pin that the router cannot reach, which the metal change
# reads to pass the pin over on its next try (flow/metal_change.sh)
export NO_ACCESS_MESSAGE := No access point for
