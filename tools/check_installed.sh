#!/bin/bash
# The installed tools that no package manager gives, which the project's checks call. Called by the
# CI entry before the test command; it stops with the name of the first one missing.
set -euo pipefail
for command in signoff gatesyn laypnr poppy eqcheck openroad; do
  if ! command -v "$command" > /dev/null; then
    echo "ci: $command is not installed" >&2
    exit 1
  fi
done
echo "ci: installed tools present"
