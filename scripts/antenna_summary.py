#!/usr/bin/env python3
"""Violations of an antenna run by rule, from its KLayout report database.
Usage: antenna_summary.py REPORT.lyrdb"""
import sys
import xml.etree.ElementTree as tree
from collections import Counter

path = sys.argv[1]
root = tree.parse(path).getroot()
if root.tag != "report-database":
    sys.exit(f"{path}: not a report database")
rules = [category.findtext("name") for category in root.iter("category")]
if not rules:
    sys.exit(f"{path}: no rules listed, the run did not finish")
counts = Counter()
items = root.find("items")
for item in (items if items is not None else []):
    counts[item.findtext("category").strip("'")] += 1
for rule in sorted(counts):
    print(f"FAIL  {rule}  {counts[rule]}")
print(f"{'PASS' if not counts else 'FAIL'}  {len(rules)} rules, {sum(counts.values())} violations")
sys.exit(1 if counts else 0)
