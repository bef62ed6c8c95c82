from .page import (Page, bucket_of, shard_of, directory_set, directory_tag, sdram_address, fp_words, words_fp,
                   token_older)
from .store import DurableStore
from .cache import Model, Message
from .case import replay_case, CaseError, ExpectFailure

__all__ = ["Page", "bucket_of", "shard_of", "directory_set", "directory_tag", "sdram_address", "fp_words", "words_fp",
           "token_older", "DurableStore", "Model", "Message", "replay_case", "CaseError", "ExpectFailure"]
