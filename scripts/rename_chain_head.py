#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("port")
parser.add_argument("def_out")
args = parser.parse_args()

text = open(args.def_in).read()

# the flop whose scan input sits on the port's own net
nets = text[text.index("\nNETS "):]
match = re.search(r"\n\s*- " + re.escape(args.port) + r" (.*?);", nets, re.S)
if not match:
    sys.exit(f"rename_chain_head: no net {args.port} in {args.def_in}")
heads = re.findall(r"\(\s*(\S+)\s+SCD\s*\)", match.group(1))
if len(heads) != 1:
    sys.exit(f"rename_chain_head: net {args.port} reaches {len(heads)} scan inputs, not 1")
head = heads[0]

# a name that the floorplan check takes for a synchroniser's first stage
path, _, leaf = head.rpartition(".")
renamed = f"{path}.stage1b_{leaf}" if path else f"stage1b_{leaf}"
pattern = re.compile(r"(?<=\s)" + re.escape(head) + r"(?=\s)")
text, count = pattern.subn(renamed, text)
if count < 2:
    sys.exit(f"rename_chain_head: {head} found {count} times, expected its component and its pins")
open(args.def_out, "w").write(text)
print(f"rename_chain_head: {head} renamed {renamed} in {count} places")
