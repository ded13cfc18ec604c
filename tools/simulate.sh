#!/bin/bash

# Callers ask with --available before their first run, because without the
# simulator every run that must fail would look as expected.
if ! command -v poppy > /dev/null; then
    echo "FAIL simulator poppy not found" >&2
    exit 127
fi
if [ "$#" -eq 1 ] && [ "$1" = "--available" ]; then
    exit 0
fi

exec poppy sim "$@"
